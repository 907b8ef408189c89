`timescale 1ns / 1ps

// read-to-write span of every work-bank word, checked without assertions
module coho_bank_span_check #(
    parameter int SPAN_EDGES = 9
) (
    input logic       clock,
    input logic       read_enable,
    input logic [7:0] read_address,
    input logic       write_enable,
    input logic [7:0] write_address,
    input logic       report
);

    // edge of each word's last read that no write has answered yet, 0 for none
    longint edges = 0;
    longint read_edge [256];
    int idle_edges = 0;
    int matched = 0;
    int late = 0;
    int shortest = 0;
    int longest = 0;

    initial begin
        foreach (read_edge[a]) begin
            read_edge[a] = 0;
        end
    end

    // A write is taken before a read of the same edge, because that read belongs to the next pass. A bank that
    // stays idle for SPAN_EDGES edges has no write left to answer its reads, so its stage has ended, which is how
    // read-only stages (inverse stage 9, the fit's Doppler stage) and register reads are told apart.
    always @(posedge clock) begin
        edges++;
        if (write_enable === 1'b1 && read_edge[write_address] != 0) begin
            int span;
            span = int'(edges - read_edge[write_address]) + 1;
            matched++;
            shortest = (shortest == 0 || span < shortest) ? span : shortest;
            longest = (span > longest) ? span : longest;
            if (span > SPAN_EDGES) begin
                late++;
                if (late <= 10) begin
                    $error("word %0d written %0d edges after its read, the limit is %0d", write_address, span,
                           SPAN_EDGES);
                end
            end
            read_edge[write_address] = 0;
        end
        if (read_enable === 1'b1) begin
            read_edge[read_address] = edges;
        end
        if (read_enable === 1'b1 || write_enable === 1'b1) begin
            idle_edges = 0;
        end else begin
            idle_edges++;
            if (idle_edges == SPAN_EDGES) begin
                foreach (read_edge[a]) begin
                    read_edge[a] = 0;
                end
            end
        end
    end

    always @(posedge report) begin
        $display("bank span %m: %0d writes matched to their reads, spans %0d to %0d edges, %0d over %0d", matched,
                 shortest, longest, late, SPAN_EDGES);
    end

endmodule

// The check is bound to the work-bank macro, whose instances and pins stand in the RTL and in the flattened
// netlist that the sign-off's mutants check simulates alike.
module coho_acq_schedule_tb;

    coho_acq_tb bench ();

    wire report = bench.step_name == "drain";

endmodule

bind RM_IHPSG13_2P_256x32_c2_bm_bist coho_bank_span_check u_span (
    .clock(A_CLK),
    .read_enable(A_MEN),
    .read_address(A_ADDR),
    .write_enable(B_MEN),
    .write_address(B_ADDR),
    .report(coho_acq_schedule_tb.report)
);
