coho-acq interface
==================

This document specifies what is seen at the ports and registers of ``coho_acq``. The processing behind them is in
the specification (doc/spec.rst).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 8.47 ns
   * - ``clk_fe``
     - in
     - 1
     -
     - front-end clock, 48.876 ns (20.46 MHz)
   * - ``clk_reg``
     - in
     - 1
     -
     - register clock, 40 ns
   * - ``rst_core_n``, ``rst_fe_n``, ``rst_reg_n``
     - in
     - 1 each
     - asynchronous
     - domain resets, active low
   * - ``s_axis_tdata``
     - in
     - 16
     - ``clk_fe``
     - sample, I in bits 7:0 and Q in bits 15:8
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk_fe``
     - sample valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk_fe``
     - sample ready
   * - ``cmd_data``
     - in
     - 48
     - ``clk_core``
     - command
   * - ``cmd_valid``
     - in
     - 1
     - ``clk_core``
     - command valid
   * - ``cmd_ready``
     - out
     - 1
     - ``clk_core``
     - command ready
   * - ``res_data``
     - out
     - 64
     - ``clk_core``
     - result record
   * - ``res_valid``
     - out
     - 1
     - ``clk_core``
     - result valid
   * - ``res_ready``
     - in
     - 1
     - ``clk_core``
     - result ready
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - register request
   * - ``reg_we``
     - in
     - 1
     - ``clk_reg``
     - write when high, read when low
   * - ``reg_addr``
     - in
     - 14
     - ``clk_reg``
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - read data, valid while ``reg_ack`` is high
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - acknowledge
   * - ``reg_err``
     - out
     - 1
     - ``clk_reg``
     - access refused, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, low in functional operation
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, low in functional operation
   * - ``scan_in``
     - in
     - 8
     - all
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - all
     - scan chain outputs

Every input goes straight into a flip-flop, and every output comes straight from a flip-flop. ``cmd_ready`` and
``res_ready`` each load one flip-flop.

Samples
-------

The sample port is an AXI4-Stream slave without side channels. A sample is transferred on a rising edge of
``clk_fe`` at which ``s_axis_tvalid`` and ``s_axis_tready`` are both high. ``s_axis_tready`` is low while the front
end or the core is in reset and while the sample FIFO is full, and high otherwise. The FIFO is drained faster than
the port can fill it, so during a capture no sample is lost and ``s_axis_tready`` stays high. While no capture is
armed, samples are accepted and dropped.

When an idle engine accepts a search, its capture opens by the 16th rising edge of ``clk_fe`` after the command
transfer, and every sample transferred from then on is stored, from A[0], until 2,048 are held. A sample transferred
earlier is stored only if the arm has already crossed to the front end. A host that needs a known first sample
therefore pauses the stream for 16 ``clk_fe`` cycles after the transfer. For a search that waits in the buffer
behind a command or a granted access, the 16 edges count from its start, which ``cmd_ready`` shows (Commands), so the
host pauses the stream from before that start or sends the search to an idle engine. The arm rises 32 core cycles
after the capture starts, so that the front end always sees it fall between two captures.

Commands
--------

A command is transferred on a rising edge of ``clk_core`` at which ``cmd_valid`` and ``cmd_ready`` are both high.
The engine holds one command in its input buffer while it executes another. ``cmd_ready`` is low while the buffer is
full and during a core reset. While the buffer is empty but a command in it could not start at once, because a
command is running or a granted register access is open, ``cmd_ready`` is high in every second cycle, so an offered
command is taken within two cycles. Commands execute one at a time in the order received, and every result record of
a command is delivered before the first record of the next.

A command transferred to an idle engine starts at the next rising edge of ``clk_core``. A command in the buffer
starts at the second rising edge after the transfer of the running command's last record, or at the first rising
edge after a granted register access completes in the core, which is before that access's ``reg_ack`` rises.
``cmd_ready`` rises at the edge at which a buffered command starts.

.. list-table:: Search command (opcode 1)
   :header-rows: 1

   * - bits
     - field
   * - 47:44
     - opcode 1
   * - 43:40
     - tag, returned in every record of the command
   * - 39:16
     - ignored
   * - 15:8
     - count ``n`` of rate bins
   * - 7:0
     - first rate bin ``r0``, signed

.. list-table:: Fit command (opcode 2)
   :header-rows: 1

   * - bits
     - field
   * - 47:44
     - opcode 2
   * - 43:40
     - tag
   * - 39:36
     - ignored
   * - 35:12
     - rate term ``a``, signed
   * - 11:0
     - code offset ``o``

A search with ``n = 0``, or a command with any other opcode, returns one error record and does nothing else.

Results
-------

A record is transferred on a rising edge of ``clk_core`` at which ``res_valid`` and ``res_ready`` are both high.
``res_data`` and ``res_valid`` hold until the transfer. ``res_ready`` may stay low for any time, and the engine
waits, with no loss, before it starts the next command.

A search returns eight peak records, rank 0 first. A fit returns one fit record. An error returns one error record.

.. list-table:: Peak record (type 1)
   :header-rows: 1

   * - bits
     - field
   * - 63:60
     - type 1
   * - 59:56
     - tag
   * - 55:53
     - rank, 0 is the strongest
   * - 52
     - valid, the record holds a local maximum
   * - 51:44
     - rate bin ``r``, signed
   * - 43:34
     - code-phase bin
   * - 33:24
     - zero
   * - 23:0
     - surface energy

.. list-table:: Fit record (type 2)
   :header-rows: 1

   * - bits
     - field
   * - 63:60
     - type 2
   * - 59:56
     - tag
   * - 55:46
     - Doppler bin ``d``
   * - 45:30
     - slope, signed
   * - 29:14
     - ``theta[0]``
   * - 13:0
     - Doppler energy ``E >>> 17``

.. list-table:: Error record (type 15)
   :header-rows: 1

   * - bits
     - field
   * - 63:60
     - type 15
   * - 59:56
     - tag
   * - 55:52
     - error code: 1 unknown opcode, 2 zero count, 3 capture ended by a front-end reset
   * - 51:0
     - zero

Register port
-------------

The register port is a four-phase handshake on ``clk_reg``. The host raises ``reg_req`` with ``reg_we``,
``reg_addr`` and ``reg_wdata`` stable, and holds them until ``reg_ack`` rises. ``reg_rdata`` and ``reg_err`` are
valid while ``reg_ack`` is high. The host then lowers ``reg_req``, the engine lowers ``reg_ack``, and the host may
raise the next request once ``reg_ack`` is low. Every access is carried out in the core domain. Outside a reset,
``reg_ack`` rises four ``clk_reg`` cycles after the first rising edge of ``clk_reg`` at which ``reg_req`` is high, and
five cycles after it for a granted access to a memory window.

An access is refused, with ``reg_err`` high and no effect, when it writes a read-only register, addresses no
register, writes LAG with a value outside 1 to 16, or reaches LAG or a memory window while a command is running or
starting. The LAG value is the whole 32-bit write data, so 0x21 and 0x80000001 are refused. A command runs until its
last record has been transferred, an error record included, so while ``res_ready`` holds back an error record, LAG
and memory accesses are refused and STATUS bit 0 is set. A read that is refused returns zero.

A command and a register access are arbitrated in one place in the core domain. When a command would start in the
same cycle in which a register access to LAG or a memory window is decided, the command starts and the access is
refused. A granted access completes before the next command starts.

.. list-table:: Register map
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - 0x0000
     - ID
     - read
     - bits 31:16 0xC0AC, bits 15:8 version 1, bits 7:0 number of lanes
   * - 0x0001
     - LAG
     - read, write while idle
     - bits 4:0 lag ``L``, 1 to 16, reset value 1, bits 31:5 read as zero
   * - 0x0002
     - STATUS
     - read
     - bit 0 a command is running, bit 1 the command buffer is full, bit 2 a capture is running (set up to 40 core
       cycles before the front end is armed)
   * - 0x0400 to 0x05FF
     - SMP0
     - read, write while idle
     - sample bank 0, one word an address
   * - 0x0600 to 0x07FF
     - SMP1
     - read, write while idle
     - sample bank 1
   * - 0x0800 to 0x0BFF
     - WRK0 to WRK3
     - read, write while idle
     - work banks 0 to 3, 256 words each
   * - 0x1000 to 0x13FF
     - CSP
     - read, write while idle
     - product-code spectrum
   * - 0x1400 to 0x17FF
     - SRF
     - read, write while idle
     - surface
   * - 0x1800 to 0x187F
     - CHP
     - read, write while idle
     - chip table
   * - 0x1C00 to 0x1DFF
     - TWD
     - read, write while idle
     - twiddle table

The 64-bit memories (CSP, SRF, CHP, TWD) take two register addresses a word: ``base + 2w`` is bits 31:0 of word
``w`` and ``base + 2w + 1`` bits 63:32. A register write changes only its own half.

.. list-table:: Memory word formats
   :header-rows: 1

   * - memory
     - word ``w``
   * - SMP0
     - samples ``2w`` and ``2w + 1`` of A (w below 256) or of B (``w - 256``): bits 7:0 I and 15:8 Q of the even
       sample, 23:16 I and 31:24 Q of the odd one
   * - SMP1
     - the same for samples 512 to 1,023 of each block
   * - WRK0 to WRK3
     - work point, bits 15:0 real and 31:16 imaginary, placed as the specification's bank mapping gives
   * - CSP
     - bins ``2w`` (bits 31:0) and ``2w + 1`` (bits 63:32), each real in the low 16 bits and imaginary in the high
   * - SRF
     - code-phase bins ``w`` (bits 31:0) and ``w + 512`` (bits 63:32), each surface energy in bits 23:0 and rate
       bin in bits 31:24
   * - CHP
     - chips ``64w`` to ``64w + 63``, chip ``64w + b`` in bit ``b``
   * - TWD
     - ``W^2w`` (bits 31:0) and ``W^(2w+1)`` (bits 63:32), each real in the low 16 bits and imaginary in the high

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - register access to LAG or a memory during a command
     - refused with ``reg_err``; ID and STATUS are always served
   * - register access decided in the cycle in which a command starts
     - the command starts, the access is refused
   * - command arriving while the engine is idle and a granted access is open
     - held in the buffer until the access completes, then started
   * - command during a command
     - held in the buffer; ``cmd_ready`` falls until the running command has delivered its last record
   * - result back-pressure
     - the record holds; the next command waits until the last record is taken
   * - sample FIFO full
     - ``s_axis_tready`` falls; no sample is dropped

Resets
------

Each domain has its own reset input, asserted asynchronously and released through a two-stage reset synchronizer in
its domain. A reset of one domain acts on another domain only through a synchronizer of that domain, so it enters
the running domain on a clock edge, at assertion as well as at release.

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - ``rst_core_n``
     - the sequencer, every core unit, LAG (to 1), the command buffer and the result register are cleared, and a
       running command ends with no record. ``cmd_ready`` and ``res_valid`` are low. The sample FIFO is cleared and
       ``s_axis_tready`` is low. A register request that is open or arrives during the reset waits, is carried out
       after the reset ends, and is then acknowledged. A request that the core carried out before the reset may be
       acknowledged during it, with that result, and if its ``reg_req`` is still high two ``clk_reg`` cycles before
       the reset ends, it may be carried out again. Memory contents are kept. ``cmd_ready`` rises at the third
       rising edge of ``clk_core`` after ``rst_core_n`` rises, and ``s_axis_tready`` at the third or fourth rising
       edge of ``clk_fe``.
   * - ``rst_fe_n``
     - the front end and the sample FIFO are cleared and ``s_axis_tready`` is low. A search waits out a front-end
       reset that is in progress when it starts, or that begins before the second rising edge of ``clk_core`` after
       its start, and then captures. A front-end reset that begins later, until the capture has stored its last
       sample, ends the search with error record 3. Commands that do not capture are not affected.
       ``s_axis_tready`` rises at the fifth rising edge of ``clk_fe`` after ``rst_fe_n`` rises. After a core reset
       as well, it rises at the later of the two edges.
   * - ``rst_reg_n``
     - the register port is cleared and ``reg_ack`` and ``reg_err`` are low. An access already passed to the core
       completes there, and its acknowledge is not returned. The port accepts a new request once the core has
       closed the old one.

Each reset must be held low for at least 200 ns with all three clocks running. That is four periods of ``clk_fe``,
the slowest clock, and covers the two-stage synchronizers that carry a reset into the other domains. After a reset
ends, a port accepts a transfer in the first cycle in which its ready is high.
