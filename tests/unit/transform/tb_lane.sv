`timescale 1ns / 1ps

// butterfly lane against its arithmetic in every mode, with inputs biased to the ends of the range
module tb_lane;

    reg clk = 1'b0;
    reg [31:0] in_p;
    reg [31:0] in_q;
    reg [31:0] coef;
    reg [31:0] coef_next;
    reg fwd, swap, conj, unit, halve, bypass;
    wire [31:0] out_i;
    wire [31:0] out_j;

    coho_lane u_lane (
        .clk(clk), .in_p(in_p), .in_q(in_q), .coef(coef), .fwd(fwd), .swap(swap), .conj(conj), .unit(unit),
        .halve(halve), .bypass(bypass), .out_i(out_i), .out_j(out_j));

    function automatic longint half(input longint v);
        half = (v + 1) >>> 1;
    endfunction

    function automatic longint r15(input longint v);
        r15 = (v + 16384) >>> 15;
    endfunction

    function automatic longint sat(input longint v);
        sat = (v > 32767) ? 32767 : ((v < -32767) ? -32767 : v);
    endfunction

    function automatic longint wrap(input longint v);
        wrap = $signed(v[15:0]);
    endfunction

    function automatic [15:0] pick16;
        input integer r;
        begin
            case (r % 8)
                0: pick16 = 16'h7fff;
                1: pick16 = 16'h8000;
                2: pick16 = 16'h8001;
                3: pick16 = 16'h0000;
                default: pick16 = $urandom;
            endcase
        end
    endfunction

    reg [63:0] expected [0:7];
    integer n;
    integer errors;
    integer checked;
    integer mode;
    integer wait_cycles;
    longint pr, pi, qr, qi, cr, ci, ar, ai, dr, di, xr, xi, ur, ui, vr, vi, er, ei, jr, ji;

    initial begin
        errors = 0;
        checked = 0;
        for (mode = 0; mode < 12; mode = mode + 1) begin
            fwd = (mode < 4);
            unit = (mode == 1) || (mode == 3);
            bypass = (mode >= 2) && (mode < 4);
            swap = (mode >= 4) && (mode < 8) && mode[0];
            conj = (mode >= 8) || ((mode >= 4) && !mode[0]);
            halve = (mode >= 4) && mode[1];
            wait_cycles = bypass ? 3 : 4;
            for (n = 0; n < 20000 + wait_cycles; n = n + 1) begin
                in_p = {pick16($urandom), pick16($urandom)};
                in_q = {pick16($urandom), pick16($urandom)};
                coef_next = {pick16($urandom), pick16($urandom)};
                if (n > 10000) begin
                    in_p = $urandom;
                    in_q = $urandom;
                    coef_next = $urandom;
                end
                pr = $signed(in_p[15:0]);
                pi = $signed(in_p[31:16]);
                qr = $signed(in_q[15:0]);
                qi = $signed(in_q[31:16]);
                cr = unit ? 32768 : $signed(coef_next[15:0]);
                ci = unit ? 0 : $signed(coef_next[31:16]);
                if (conj) ci = -ci;
                if (fwd) begin
                    ar = wrap(half(pr + qr));
                    ai = wrap(half(pi + qi));
                    dr = wrap(half(pr - qr));
                    di = wrap(half(pi - qi));
                    xr = wrap(r15(dr * cr - di * ci));
                    xi = wrap(r15(dr * ci + di * cr));
                    er = ar;
                    ei = ai;
                    jr = xr;
                    ji = xi;
                end else begin
                    if (swap) begin
                        ur = sat(r15(pr * cr - pi * ci));
                        ui = sat(r15(pr * ci + pi * cr));
                        vr = qr;
                        vi = qi;
                    end else begin
                        ur = pr;
                        ui = pi;
                        vr = sat(r15(qr * cr - qi * ci));
                        vi = sat(r15(qr * ci + qi * cr));
                    end
                    er = halve ? half(ur + vr) : sat(ur + vr);
                    ei = halve ? half(ui + vi) : sat(ui + vi);
                    jr = halve ? half(ur - vr) : sat(ur - vr);
                    ji = halve ? half(ui - vi) : sat(ui - vi);
                end
                expected[n % 8] = {ji[15:0], jr[15:0], ei[15:0], er[15:0]};
                // the coefficient reaches the lane one cycle after its operands
                #1 clk = 1'b1;
                #1 clk = 1'b0;
                coef = coef_next;
                if (n >= wait_cycles) begin
                    checked = checked + 1;
                    if ({out_j, out_i} !== expected[(n - wait_cycles) % 8]) begin
                        errors = errors + 1;
                        if (errors < 8) begin
                            $display("ERROR mode %0d step %0d got %016x expected %016x", mode, n - wait_cycles,
                                     {out_j, out_i}, expected[(n - wait_cycles) % 8]);
                        end
                    end
                end
            end
        end
        if (errors == 0) begin
            $display("PASS lane, %0d butterflies in 12 modes", checked);
        end else begin
            $display("FAIL lane, %0d of %0d butterflies differ", errors, checked);
        end
        $finish;
    end

endmodule
