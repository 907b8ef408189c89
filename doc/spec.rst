coho-acq specification
======================

coho-acq is the acquisition engine of a reentry navigation receiver. It reacquires a navigation signal after plasma
blackout, when deceleration has smeared the carrier beyond what a plain code and Doppler search can hold. The engine
stores two blocks of samples, turns the Doppler rate into a constant tone by a lag product, and searches rate bins by
correlating the lag product against the product-code spectrum in the frequency domain. A second command fits one
peak: it wipes code and rate off the stored samples, transforms the result for Doppler, and fits the residual phase
slope with a CORDIC.

The block is one flat level, ``coho_acq``, in IHP SG13G2 with ten SRAM macros, clocked at 118 MHz. Two revisions are
delivered: the base revision, and ``coho_acq_eco``, in which the result port moves to the north edge. A speed grade,
``coho_acq_125``, closes the same RTL at 125 MHz (Speed grade coho_acq_125, below). The ports,
command and result formats and the register map are in the interface specification (doc/interface.rst).

The RTL is frozen at commit 0dd51d2, which clears the SRAM request registers and the register bridge's access
sequence at a clock edge, from a synchronous clear that only the synchronized reset feeds, and keeps each side of the
sample FIFO in reset until the other side's release has crossed (runs/thirteenth_pass.rst, runs/fifteenth_pass.rst). A later change to
rtl/ needs a reason from a report, a review or a failing test, and is recorded in runs/.

Processing
----------

Capture
~~~~~~~

Every search starts with a capture. The engine stores 2,048 consecutive samples as block A (samples 0 to 1,023) and
block B (samples 1,024 to 2,047), then stops capturing until the command ends. Samples that arrive while no capture
is armed are accepted and dropped.

The sequencer arms the capture. The arm crosses to ``clk_fe`` as a level through a two-stage synchronizer. The front
end marks the first sample that it writes into the sample FIFO after it sees the arm rise, and the capture unit
discards FIFO entries until it reads a marked one, so a sample left over from an earlier capture never opens block A.
The input register's valid flag is cleared while the capture is not armed.

Samples saturate on entry: a component of -128 is stored as -127, so every component lies in -127 to +127.

Rate search
~~~~~~~~~~~

A search command gives a first rate bin ``r0`` (signed, 8 bits) and a count ``n`` (1 to 255). For each rate bin
``r = r0, r0 + 1, ..., r0 + n - 1`` (8-bit wrap) the engine runs passes 0 to 19 on block B:

#. The lag product ``y[n] = x[n] conj(x[n - L])`` of the 1,024 samples of B, where the lagged sample of the first
   ``L`` products comes from the end of A, fused with the first forward transform stage (pass 0).
#. The rest of a 1,024-point decimation-in-frequency FFT (passes 1 to 9), whose last stage multiplies the upper
   output by the product-code spectrum.
#. A 1,024-point decimation-in-time inverse FFT (passes 10 to 19), whose first stage multiplies the lower input by
   the spectrum. Both spectrum multiplies take the spectrum shifted by ``r`` bins.
#. The energy of each of the 1,024 code-phase bins, folded into the surface. The surface holds, for each code-phase
   bin, the largest energy over the rate bins searched so far and the rate bin that gave it.

The lag ``L`` (1 to 16) is the LAG register, which is written together with the product-code spectrum because the
spectrum belongs to one lag. A search command carries no lag.

When the last rate bin is done, the peak tracker scans the surface and returns the eight strongest local maxima in
code phase as eight result records.

Fit
~~~

A fit command gives a code offset and a rate term. It uses the blocks stored by the last search.

#. First reread: blocks A and B are read as 1,024 sample pairs. Each pair is code-wiped with the chip table, summed,
   and rate-wiped with the phase accumulator. The 1,024 points are written to the work array in natural order.
#. The points are transformed by a forward FFT with no spectrum multiply, and the Doppler bin ``d`` with the largest
   energy is found. Stage 9 is written back, so after the fit the work array holds the Doppler transform, bin
   ``bitrev10(p)`` at point ``p``.
#. Second reread: the pairs are wiped again, with ``d`` added to the phase accumulator as a linear term, and summed
   in eight segments of 128 points.
#. The CORDIC takes the phase of each segment sum, and a least-squares fit of the eight phases gives the residual
   phase slope.

A fit returns one result record.

The fit holds while the signal's frequency does not cross half the sample rate within the two blocks. The pairs are
summed before the rate wipe, so a pair sum loses gain as the frequency nears half the sample rate and changes sign
across it. The later segment phases then jump by half a turn and the slope is wrong. Rate bin ``r`` at lag ``L``
moves the frequency by ``2 r / L`` cycles a sample over the 2,048 samples, so at ``L = 2`` rate bin -2 already fails.

Arithmetic
----------

All arithmetic is two's complement. ``>>>`` is an arithmetic shift right. The reference model (model/coho_model.py)
implements this section and is the reference for every result bit.

Number formats
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - sample
     - 8-bit I and Q, -127 to +127 after saturation
   * - lag product, work word, point
     - 16-bit I and Q
   * - twiddle ``W^k``, spectrum bin ``S[k]``
     - 16-bit I and Q, 1.0 is 32,768; magnitude at most 32,768
   * - energy ``E``
     - 31-bit unsigned, ``re^2 + im^2`` of a 16-bit complex value
   * - surface energy
     - 24-bit unsigned
   * - phase, frequency and rate of the wipe
     - 32-bit, a full turn is 2^32, taken modulo 2^32
   * - CORDIC angle
     - 16-bit, a full turn is 65,536

The twiddle table holds ``W^k`` for k = 0 to 511, where ``W^k`` should be ``exp(-j 2 pi k / 1024)`` scaled by 32,767.
The table is loaded by the host, and the engine uses whatever it holds. ``conj(W)`` negates the imaginary part.

Rounding and saturation operators, each applied to the real and imaginary parts separately:

.. list-table::
   :header-rows: 1

   * - operator
     - definition
   * - ``H(v)``
     - ``(v + 1) >>> 1``
   * - ``R15(p)``
     - ``(p + 2^14) >>> 15``
   * - ``R9(p)``
     - ``(p + 2^8) >>> 9``
   * - ``SAT(v)``
     - ``v`` limited to -32,767 to +32,767

A complex product ``a b`` is ``(a_re b_re - a_im b_im, a_re b_im + a_im b_re)``, formed exactly before rounding.

Work array and bank mapping
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The work array holds 1,024 complex words across the four work banks. Point ``x`` (10 bits, ``x9`` to ``x0``) lies in
bank ``(b1, b0)`` at address ``x[9:2]``, with

* ``b0 = x0 ^ x1 ^ x3 ^ x5 ^ x7 ^ x9``
* ``b1 = x0 ^ x2 ^ x4 ^ x6 ^ x8``

In every pass the four points that the two lanes read in one cycle differ in two address bits ``B`` and ``C``. The
mapping gives bit 0 the bank pattern (1, 1), odd bits (0, 1) and even bits above 0 (1, 0), so the four points lie in
four banks whenever ``B`` and ``C`` are neighbouring bits or are bits 0 and 9, which covers every pass below. Each
bank then serves one read and one write a cycle, reads on port A and writes on port B.

Pass 0: lag product and forward stage 0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For n = 0 to 1,023, with ``x[n] = B[n]`` and ``x[n - L] = A[1024 + n - L]`` where ``n < L``:

* ``y_re[n] = x_re[n] x_re[n-L] + x_im[n] x_im[n-L]``
* ``y_im[n] = x_im[n] x_re[n-L] - x_re[n] x_im[n-L]``

Every component lies within +-32,258, so ``y`` is exact in 16 bits. The fused first stage writes, for n = 0 to 511,

* ``X[n] = H(y[n] + y[n+512])``
* ``X[n+512] = R15(H(y[n] - y[n+512]) W^n)``

Forward stages
~~~~~~~~~~~~~~

Stage s (s = 1 to 8, pass s) has span ``h = 2^(9-s)``. For every group start ``g`` (a multiple of ``2h``) and
``m = 0`` to ``h - 1``, with ``i = g + m`` and ``j = i + h``:

* ``X[i] = H(X[i] + X[j])``
* ``X[j] = R15(H(X[i] - X[j]) W^(m 2^s))``

Stage 9 (pass 9) pairs ``i`` (even) with ``j = i + 1``. After it, position ``p`` holds natural bin ``bitrev10(p)``.
With ``k = bitrev10(i)``, which is below 512:

* ``X[i] = H(X[i] + X[j])``
* ``X[j] = R15(H(X[i] - X[j]) S[(k + 512 - r) mod 1024])`` in a search,
  ``X[j] = H(X[i] - X[j])`` in a fit.

The magnitudes stay within 32,258 through the forward stages, so no stage needs saturation.

Inverse stages
~~~~~~~~~~~~~~

Inverse stage t (t = 0 to 9, pass 10 + t) has span ``h = 2^t`` and works on ``i = g + m`` and ``j = i + h`` as above.
Stage 0 pairs ``i`` (even) with ``j = i + 1``, and with ``k = bitrev10(i)``:

* ``u = SAT(R15(X[i] S[(k - r) mod 1024]))``, ``v = X[j]``
* ``X[i] = SAT(u + v)``, ``X[j] = SAT(u - v)``

Stages 1 to 9:

* ``u = X[i]``, ``v = SAT(R15(X[j] conj(W^(m 2^(9-t)))))``
* stages 1 to 4: ``X[i] = SAT(u + v)``, ``X[j] = SAT(u - v)``
* stages 5 to 9: ``X[i] = H(u + v)``, ``X[j] = H(u - v)``

Stages 0 to 4 of the inverse transform do not halve. A full halving in all twenty stages would leave a weak
correlation peak below one LSB and bury it in rounding noise. The first five inverse stages therefore keep their
gain and saturate instead, and the inverse transform scales by 1/32 in all.

Energy and surface
~~~~~~~~~~~~~~~~~~

The outputs of inverse stage 9 are not written back. Output ``X[i]`` is code-phase bin ``i``, and its energy is
``E = X_re[i]^2 + X_im[i]^2``. The surface energy is ``min(E >>> 4, 2^24 - 1)``.

In the first rate bin of a search the surface entry of every code-phase bin is written with the surface energy and
``r``. In every later rate bin it is replaced only when the new surface energy is strictly greater, so the earliest
rate bin wins a tie.

Peak tracker
~~~~~~~~~~~~

Code-phase bin ``i`` is a local maximum when its surface energy is strictly greater than that of bin
``(i - 1) mod 1024`` and at least that of bin ``(i + 1) mod 1024``. The tracker returns the eight local maxima of
greatest surface energy, in descending order of energy, and among equal energies in ascending code phase. Where
fewer than eight local maxima exist, the remaining records have the valid bit clear and zero code phase, rate and
energy.

Fit arithmetic
~~~~~~~~~~~~~~

The fit uses the sample words as stored. Record sample ``s`` (0 to 2,047) is ``A[s]`` below 1,024 and
``B[s - 1024]`` from there on. Chip ``c[m]`` (m = 0 to 4,095) is bit ``m mod 64`` of chip-table word ``m / 64``; a 0
bit is +1 and a 1 bit is -1. With the command's code offset ``o``, pair ``p`` (0 to 1,023) gives

* ``z[p] = c[(o + 2p) mod 4096] x[2p] + c[(o + 2p + 1) mod 4096] x[2p + 1]``

The phase accumulator starts each reread at ``phi = 0`` and ``omega = omega0``, and steps once a pair:
``phi <- phi + omega``, ``omega <- omega + alpha``, both modulo 2^32, after the pair has used ``phi``.
``alpha`` is the command's rate term ``a`` sign-extended and shifted left by 8. ``omega0`` is 0 in the first reread
and ``d 2^22`` in the second. The fit needs no frequency term, because the Doppler transform covers every frequency.
A rate bin ``r`` at lag ``L`` is a phase acceleration of ``r 2^24 / L`` units a pair squared, so one step of ``a`` is
``L / 65,536`` of a rate bin. ``a`` spans +-128 ``L`` rate bins, which at ``L = 1`` is exactly the range of ``r``.

The rotation of pair ``p`` takes ``q = phi[31:22]``. It is ``T = W^q`` for ``q`` below 512 and ``T = -W^(q-512)``
from there on, and the point is ``pt[p] = R9(z[p] T)``. With the twiddle table scaled by 32,767, its components are
at most 22,989 in magnitude for captured samples. A word that the host has written may hold -128, which a capture
never stores, and the bound is then 23,170.

The forward transform of the first reread is the search's forward transform with ``pt`` in place of ``y``: stage 0
applies the pass-0 formulas to ``pt``, and stage 9 takes no spectrum. The Doppler bin ``d`` is the first bin of
greatest energy ``E`` in the order 0, 512, 1, 513, ..., 511, 1023. The fit record reports ``E >>> 17`` of that bin.

The second reread forms the segment sums ``G[g] = sum of pt[p]`` for ``p = 128 g`` to ``128 g + 127``
(g = 0 to 7), exact in 23 bits.

CORDIC
~~~~~~

The angle ``theta[g]`` of each segment sum is found by vectoring on 26-bit ``(x, y) = (G_re, G_im)`` with angle
``z = 0``. If ``x < 0``, then ``(x, y) <- (-x, -y)`` and ``z = 32768``. Then for i = 0 to 14: when ``y >= 0``,
``(x, y, z) <- (x + (y >>> i), y - (x >>> i), z + a[i])``, otherwise
``(x, y, z) <- (x - (y >>> i), y + (x >>> i), z - a[i])``, where ``z`` is taken modulo 65,536 and ``a[i]`` is
``round(65536 atan(2^-i) / (2 pi))``:

.. list-table::
   :header-rows: 1

   * - i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
   * - ``a[i]``
     - 8192
     - 4836
     - 2555
     - 1297
     - 651
     - 326
     - 163
     - 81
     - 41
     - 20
     - 10
     - 5
     - 3
     - 1
     - 1

Slope fit
~~~~~~~~~

The phases are unwrapped by their differences: ``D[g]`` is ``theta[g] - theta[g-1]`` as a signed 16-bit value, and
``P[0] = 0``, ``P[g] = P[g-1] + D[g]``. The least-squares slope of ``P`` against ``g`` is
``N / 84`` with ``N = sum of (2g - 7) P[g]``. The record carries
``slope = (780 N + 2^15) >>> 16``, taken as a signed 16-bit value, in CORDIC angle units per segment, and
``theta[0]``.

Reference model and test cases
------------------------------

The reference model (model/coho_model.py) computes every result record from the table memories, the LAG register,
the sample stream and the commands, exactly as the Arithmetic section defines it. It uses plain Python integers, so
every product and sum is exact before the stated rounding. The tables are held as memory words, written through
the register addresses of the interface specification and decoded on each read, so the model also checks the word
formats. A search stores the captured blocks in the sample-bank words and writes the surface words, and a fit reads
its blocks back from the sample banks. The model counts SAT events by inverse stage, and it counts any forward word
that leaves 16 bits. Such a word wraps, because the forward stages have no saturation.

A floating-point search, with the same saturated samples, exact FFTs and the unquantized product-code spectrum,
runs beside it to show where fixed point loses detection.

The test cases are written by model/gen_cases.py into tests/cases, one folder each, in the file format that the
testbench reads. The generator uses fixed seeds and its own Gaussian source, so two runs give identical files. A
signal is a +-1 code of period 1,024 with a carrier of phase ``phi0``, frequency ``f`` and rate ``rho``:

``x[n] = A c[(n + tau) mod 1024] exp(j (phi0 + 2 pi f n + pi rho n^2))``

with complex Gaussian noise added and each component rounded and clipped to -128 to +127. The lag product of this
signal is the product code ``c[n] c[n - L]`` times a tone of ``rho L`` cycles a sample, so rate bin ``r`` is
``rho = r / (1024 L)``. The correlation peak lies at code-phase bin ``(-tau) mod 1024``. The twiddle table is
``exp(-j 2 pi k / 1024)`` scaled by 32,767 and rounded half away from zero. The spectrum is the conjugate FFT of
the product code, scaled so that its largest bin has magnitude 32,767. The chip table holds the code four times.

.. list-table::
   :header-rows: 1

   * - case
     - content
     - checked in the generator
   * - ``search_strong``
     - A = 110, noise 10 LSB, L = 8, rate bins -2 to 2 (tone 0.15 bin above bin 1), also the sustained workload
     - rank 0 at code-phase bin 724 and rate bin 1, at least one -128 component
   * - ``fit``
     - the same capture and search at rate bin 1.15, then a fit whose rate term wipes that rate
     - Doppler bin 76, slope and ``theta[0]`` within four standard deviations of the phase noise
   * - ``weak``
     - A = 5, noise 5 LSB (lag-product signal 25, noise 71 rms), rate bins -2 to 0
     - rank 0 of the model and of the floating-point search compared
   * - ``corners``
     - components of -128, -127 and +127 only, with x = -128-128j across the block boundary, one rate bin
     - no forward word overflow
   * - ``lag4``
     - spectrum and LAG for L = 4, rate bins 4 and 5
     - rank 0 at the true code phase and rate bin 5
   * - ``saturate``
     - a code of period 32, whose 32 spectrum bins add coherently in the unhalved inverse stages, one rate bin
     - SAT events in inverse stages 3 and 4
   * - ``back2back``
     - two searches on one stream, one rate bin each (bins 2 and -3)
     - rank 0 of each search at its own signal's code phase and rate bin
   * - ``badcmd``
     - an unknown opcode and a search with a count of zero
     - error records 1 and 2
   * - ``clip``
     - samples 127(1 + j) times the code with no noise, L = 1, a unit-magnitude matched spectrum, one rate bin
     - rank 0 surface energy clipped to 2^24 - 1

A search with a count of zero captures nothing. The ``badcmd`` case still carries one block of filler samples,
which the engine drops while no capture is armed.

The self-checks in model/test_model.py cover the twiddle, spectrum, chip and sample words, a tone through the
forward transform, a forward and inverse transform with a unit spectrum, the direction of the spectrum shift, the
CORDIC against ``atan2`` and the slope fit. ``python3 model/test_model.py`` exits non-zero when a check fails.

Note that ``H`` rounds half up, which adds a mean of a quarter LSB a stage. With a flat spectrum that bias gathers
near code-phase bin 0 (about 18 LSB after the inverse transform). With a product-code spectrum it is spread like
the code and stays below one LSB. The CORDIC angle error is at most 3.7 units (the rounding of the angle table plus
the angle left after the last step) for vectors of magnitude 30,000 or more, and it grows for smaller vectors because
the shifts truncate.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - contents
     - users
   * - ``u_smp0``, ``u_smp1``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - sample banks: bank 0 the first halves of A and B, bank 1 the second halves, two samples a word
     - capture writes; pass 0 and the fit read one word from each bank a cycle; register port
   * - ``u_wrk0`` to ``u_wrk3``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - the 1,024-point work array, one complex word a location, by the bank mapping
     - lanes through the crossbar (read on port A, write on port B); the fit's first reread writes; register port
   * - ``u_csp``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - product-code spectrum, two bins a word
     - passes 9 and 10; register port
   * - ``u_srf``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - surface, code-phase bins ``w`` and ``w + 512`` in word ``w``
     - pass 19 read-modify-write; peak tracker; register port
   * - ``u_chp``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 4,096 chips, one bit each
     - the fit's rereads; register port
   * - ``u_twd``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 512 twiddles, two a word
     - every transform stage; the fit's rate wipe; register port

Each memory has one user at a time, and the sequencer's phases keep them apart. A unit drives its request lines low
whenever it is not accessing, and the requests of all users are ORed at the macro. Read data is registered by
flip-flops at the macro's output pins, so read data is used two cycles after its address. ``A_DLY`` and ``B_DLY``
are tied high and the BIST inputs are tied off. The macros have no reset, and their contents survive every reset.
The registers that drive a macro's enable, write enable, address, mask and data pins have no asynchronous reset.
They are cleared at a ``clk_core`` edge by the core's synchronous clear (Resets), so a macro input changes only at
its clock edge, whenever a reset begins. A request presented at the edge after the reset's assertion is carried out
as presented. The register bridge's access sequence (state, memory select, write flag and half select), from which
its request registers load, is cleared at an edge as well, and its request synchronizer has no reset, so at every
edge the bridge loads a whole request or none. The engine units' request registers load from state that the reset
clears directly. At the edge after a reset's assertion they can form a mixed request, but only while a command runs,
and such a request reads a table or writes a memory that the ended command was rewriting (the sample banks during a
capture, the work array, the surface in pass 19).

Every SRAM clock pin takes an ungated early tap of the core clock tree, and each access is selected by the memory
enable. A table that the register port loads while the engine is idle is therefore written whichever clock gates are
closed.

Schedule
--------

Two butterfly lanes each take one radix-2 butterfly a cycle. In forward stage 0 they take adjacent butterflies, so
their twiddles ``W^n`` and ``W^(n+1)`` share a twiddle word. In forward stages 1 to 8 and inverse stages 1 to 8 they
take the same twiddle index in adjacent groups. In passes 9 and 10 they take the butterflies of natural bins ``k``
and ``k + 1``, so both spectrum bins of a cycle lie in one spectrum word, or for an odd ``r`` in that word and the one
read just before, which a carry register holds. Pass 19 issues one butterfly every second cycle, because the surface
is single-port and takes one read-modify-write each two cycles.

A lane's work-bank read to work-bank write spans at most nine clock edges, the registered read data included, and a
pass starts when the previous pass has written its last word. The lane pipelines are:

.. list-table::
   :header-rows: 1

   * - pass type
     - stages after the read address
   * - forward
     - SRAM read, read register, crossbar with the add and subtract, three multiplier stages, round, write register
   * - inverse
     - SRAM read, read register, crossbar, three multiplier stages, add and subtract with rounding and saturation,
       write register
   * - pass 0
     - sample-bank read, read register, lag multiply, add and subtract, three multiplier stages, round and write
       register

The 16 x 16 complex multipliers are radix-4 Booth in three stages.

.. list-table:: Cycles of one rate bin, as built
   :header-rows: 1

   * - pass
     - work
     - two lanes
     - one lane
   * - 0
     - lag product fused into stage 0, delay lines primed
     - 272
     - 528
   * - 1 to 8
     - forward stages
     - 8 x 264
     - 8 x 520
   * - 9
     - forward stage 9, spectrum on the upper output, one priming read of the spectrum
     - 265
     - 521
   * - 10
     - inverse stage 0, spectrum on the lower input, one priming read
     - 265
     - 521
   * - 11 to 18
     - inverse stages
     - 8 x 264
     - 8 x 520
   * - 19
     - inverse stage 9, energy and surface update, to the done pulse
     - about 1,036
     - about 1,036
   * - all
     - from the bin's start pulse to its done pulse
     - 6,064
     - 10,928

The figures come from the transform unit's testbench (tests/unit/transform). A pass starts in the cycle after the
previous pass's last write. With one lane, pass 0 uses each sample word for two butterflies on successive cycles, so
the second butterfly's write follows the word's read by ten edges. The sample banks are not written in pass 0, so
this does not touch the in-place schedule.

The throughput bound is ``bin_cycles x lanes`` at most 13,200, where ``bin_cycles`` is the mean number of core
cycles from the start of one rate bin to the start of the next in a search of at least four bins. A fit takes two
rereads of about 1,040 and 1,075 cycles and one forward transform, whose stage 9 issues one butterfly every second
cycle so that one energy unit serves the Doppler search. From the transfer of its command to the transfer of its
record, with ``res_ready`` high, a fit takes 7,846 core cycles with one lane and 5,542 with two.

Lanes
~~~~~

The parameter ``LANES`` (1 or 2) sets the number of butterfly lanes and is reported in the ID register. The number
of lanes moves the size of the block most, and the bin time scales inversely with it. The delivered block has one
lane. At the first synthesis the design came to about 43,200 cells with two lanes and 36,900 with one, so one lane
lies nearest the planned 33,000 cells (runs/synthesis.rst). With one lane a rate bin takes 10,928 cycles, within
the bound of 13,200.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - domain
   * - core
     - ``clk_core``
     - 8.47 ns
     - every unit but the two below
   * - front end
     - ``clk_fe``
     - 48.876 ns (20.46 MHz)
     - front-end receiver and the write side of the sample FIFO
   * - register
     - ``clk_reg``
     - 40 ns
     - register port

The three clocks are asynchronous to each other in the functional mode. Samples cross through the sample FIFO, an
eight-entry memory of flip-flops with Gray-coded pointers. The capture arm crosses to ``clk_fe`` as a synchronized
level. Register accesses cross by a four-phase request and acknowledge, with address, write data and read data held
stable while their request or acknowledge is high, so that only the request and the acknowledge are synchronized.
Every synchronizer has two stages.

Port budgets
~~~~~~~~~~~~

The requirements give each port budget as a time and as a share of the period. Where the two differ, the SDC takes
the larger external delay, so the budget left inside the block is the smaller one.

.. list-table::
   :header-rows: 1

   * - ports
     - stated
     - share of the period
     - SDC delay
   * - ``s_axis_tdata``, ``s_axis_tvalid`` (input)
     - 22 ns
     - 45% of 48.876 ns = 21.994 ns
     - 22.0 ns
   * - ``cmd_data``, ``cmd_valid`` (input)
     - 3.4 ns
     - 40% of 8.47 ns = 3.388 ns
     - 3.4 ns
   * - ``res_data``, ``res_valid`` (output), ``res_ready`` (input)
     - 3.4 ns
     - 40% of 8.47 ns = 3.388 ns
     - 3.4 ns
   * - ``reg_*`` (inputs and outputs)
     - 20 ns
     - 50% of 40 ns = 20 ns
     - 20.0 ns
   * - ``cmd_*``, ``res_*`` in ``coho_acq_eco``
     - 4.2 ns
     - 50% of 8.47 ns = 4.235 ns
     - 4.235 ns

``cmd_ready`` and ``s_axis_tready`` have no stated budget and take 40% of their clock's period. In ``shift`` every
port takes 40% of 40 ns. Minimum delays are zero. Budgets count from the mean clock arrival at the registers.

Parasitics
~~~~~~~~~~

The block is timed on one OpenRCX extraction with the kit's rules. The slow corner takes its capacitance times 1.12
and the fast corner times 0.88, with the resistance unchanged, and the typical corner takes it as extracted. This is
how the sign-off forms its corners: its extraction of run F4 agreed with the flow's net for net, and its run on F6
stated the factors (runs/sixth_pass.rst, Extraction).

Repair on the routed wires
~~~~~~~~~~~~~~~~~~~~~~~~~~

After detailed routing, up to three ECO rounds repair setup, hold, slew and load on the extracted wires
(flow/eco.tcl). The repair estimates every net that it changes from placement, so a net that the router took round a
macro looks short to it, and its driver can stay weak while its pins meet the Liberty limits. A stage after the rounds
(flow/driver_eco.tcl) walks every path that ends below the 50 ps setup margin on a fresh extraction, and gives each
standard-cell driver of a data net on such a path whose output slew at the slow corner is above the flow's 0.5 ns
an ``sg13g2_buf_8`` beside it (clock nets are the tree's), which then drives the routed wire. Only the new buffers move, and only their nets are
routed again. In run F15 the stage found one such driver, an ``sg13g2_nand2_2`` above ``u_wrk3`` that drove 0.40 pF
round the macro to the last stage of the magnitude unit's sum below it, with a slew of 1.97 ns; with the buffer the
worst setup slack on the flow's extraction went from -0.355 to +0.208 ns (runs/fourteenth_pass.rst).

Clock gating
~~~~~~~~~~~~

The core tree is gated near its root, one clock gate (sg13g2_slgcp_1, test enable on ``scan_en``) for each group:

.. list-table::
   :header-rows: 1

   * - group
     - units
   * - lane 0, lane 1
     - ``coho_lane``, one gate each
   * - transform
     - ``coho_fft_ctrl``, ``coho_bank_xbar``, ``coho_lag_product``
   * - capture
     - ``coho_capture``
   * - magnitude
     - ``coho_magnitude``, ``coho_peak_track``
   * - fit
     - ``coho_wipe``, ``coho_cordic``, ``coho_slope_fit``
   * - table path
     - the memory datapath of ``coho_reg_bridge``

The sequencer, the register handshakes, the synchronizers and the gate-enable flip-flops stay ungated. The table
path gate also clocks the register bridge's read gather registers, which load only during a table access. The
sequencer raises a group's enable at least two cycles before the group's start pulse and keeps it at least two
cycles past the group's done pulse. The last enable flip-flop of each gate sits beside the gate on the ungated
trunk, so the late leaf clock of the sequencer does not eat into the gating check. The core unit gates' enable
flip-flops have no asynchronous reset, because an enable cleared between edges could cut a clock pulse short. The
core's synchronous clear holds them open during a reset.

Each SRAM wrapper has a clock gate of its own for its read registers, placed beside its macro. Its enable is the
read request that the macro samples (``men`` and ``ren``, or ``a_men`` for a work bank), so the registers take a
clock edge only in the cycle after a read. The macro's outputs change only on a read and hold through writes and
idle cycles, so every user sees the same data as with an ungated register.

The read registers stand in a row in front of their macro's output pins, so that each output drives a short wire
and the register drives the long one. Their capture needs no balance with the register tree, since the outputs come
more than 5 ns after the macro's clock: a read gate takes its macro's local clock net of the SRAM branch wherever
that arrives earlier than its place on the register tree.

In the front end, the input register and the FIFO write side are gated off while no capture is armed. The input
register's valid flag is on the ungated clock and is cleared while unarmed.

Clock tree
~~~~~~~~~~

The insertion delay of the core clock is at most 3.0 ns. Port budgets count from the mean clock arrival at the
registers, and every port register lies within 300 ps of that mean. In the ECO revision the result output delay
tightens to 4.235 ns, which leaves 8.47 - 4.235 - 0.25 = 3.985 ns from the mean launch for clock to output and the
wire to the north pins, whatever the insertion delay. The result registers therefore stay on the ordinary leaves of the
tree. An early branch of about 2 ns, as once planned, would put them some 0.5 ns off the mean and would need hold
buffers on the outputs at the fast corner.

The SRAM clock pins leave the register tree before it is built and hang on a branch of their own, which starts on
the port net beside the root buffer. Each macro has one buffer (sg13g2_buf_4) in front of its clock pins, fed by
repeaters (sg13g2_buf_4, one every 200 um of wire). Every path first drops to the lane channel. A macro of the
middle rows is reached where the channel passes its pins, and a macro of the north or south band through the
middle-row gap nearest its pins. Paths that run together share their repeaters, so the branch is a tree in which
no buffer drives more than a few loads. No clock wire to a macro then runs more than about 200 um unbuffered, and
the macros are clocked ahead of the registers, which helps the read paths and the address hold.

After the register tree is built, no clock net drives more than eight loads, which is the library's fanout limit.
Larger nets, and groups of two or more registers that hang more than 120 um from their clock driver, are split into
groups with a buffer each, and where the group buffers would push the driver past eight loads, they hang from a
further buffer. A tree buffer whose loads all lie far away in one group moves to them instead. A clock gate, and a
single register within 250 um of its driver, keep their wire, since a buffer beside them would only add a level. A
single register farther away gets a buffer, because its wire is likely to be routed round a macro row. A register
on a trunk, a net that also drives tree buffers or gates and spans more than 300 um, gets a buffer wherever it lies,
since the trunk's long wire slows the edge at every pin of the net (run F9: 159 ps at the typical corner at such a
register 79 um from its driver).

The slew at every clock pin of a register, latch, clock gate or SRAM is at most 150 ps at the typical corner. The
router can still take a clock net round a macro row, and the ECO rounds keep the tree, so a stage after them, on the
routed database, reads that slew at the typical corner and gives the driver of each pin over 140 ps the next buffer
size, then routes its nets again (flow/clock_slew.tcl, flow/clock_eco.tcl; run F11: 155 ps at one register whose
leaf net ran 1,473 um round the middle-south row, 99 ps after the repair).

Resets
~~~~~~

Each domain has its own reset, asserted asynchronously and released through a two-stage reset synchronizer in that
domain. A reset of one domain enters another domain only through a synchronizer of that domain, at assertion as well
as at release, so a running domain never sees an asynchronous change. The sample FIFO is reset as a unit: each side is
cleared by its own reset and by the other side's reset, synchronized. Each side's copy of the other side's reset
reads "in reset" while its own side is in reset, so a side released first waits until the other side's release has
crossed. What each reset alone does and the minimum reset length (200 ns with all clocks running) are given in the
interface specification.

The core's reset synchronizer also gives a synchronous clear. Two registers synchronize the assertion of the
synchronized reset, so the clear is high from the second or third ``clk_core`` edge after the reset's assertion and
falls at the second edge after the one that releases the synchronized reset. The first stage of the reset
synchronizer feeds only its second stage. It clears
the SRAM request registers and the register bridge's access sequence, and opens the core's unit clock gates, so that
the registers behind them see the edge. No path leads from a reset input to an SRAM's synchronous input or, between
edges, to an input of the bridge's request registers (scripts/check_reset_paths.sh). The check lists the engine
units' request registers that a reset reaches, with the memories that they write, and fails if one of them writes
the product-code spectrum, the chip table or the twiddle table, which only the register port writes.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - mode
     - meaning
     - clocks
   * - ``func``
     - functional, ``scan_en`` and ``test_mode`` low
     - as above
   * - ``shift``
     - scan shift, ``scan_en`` and ``test_mode`` high
     - all three clock ports at 40 ns (25 MHz), in phase

The flow's own stages time a third mode, ``flow``, which the sign-off does not: the functional clocks with
``scan_en`` and ``test_mode`` left free, so that repair buffers the scan enable and sees the shift paths. The test
inputs are timed there against ``clk_core``, and their setup into ``clk_fe`` and ``clk_reg`` flops is not checked in
that mode, since these are not functional crossings and the ``shift`` mode times them (run F9 spent an ECO round on
``scan_en`` into the register interface's scan enables against the functional crossing bound).

Scan is inserted after synthesis as eight chains of near-equal length, ordered by placement. A chain crosses a clock
domain only through a lockup latch (sg13g2_dllrq_1) and never ends on the first stage of a synchronizer or on a
memory's read register, whose read gate may take the early clock of the SRAM branch.
``test_mode`` bypasses the reset synchronizers. The scan ports are declared in the RTL with the outputs tied low.
Each scan input reaches its chain through a buffer at its pin, and each scan output is driven by a buffer after the
chain's last flop.

Floorplan
---------

The outline is a rectangle of aspect 1.4, long side east-west. The core is sized for 52% utilization, counting the
standard cells, taps and macros over the core area. The ten macros take 988,381 um2. The floorplan stage takes the
synthesized cell area, adds the growth of scan (15 um2 a flip-flop) and of repair and the clock tree (18%), and
divides the sum by 0.52. With one lane the macro rows need more width than that area gives, so the core is widened
to the rows and kept at 1.4:1. The margin between core and die is 20.16 um in x and 22.68 um in y (whole tracks and
whole rows), which leaves room for the ring.

.. list-table::
   :header-rows: 1

   * - row, north to south
     - macros, west to east
     - orientation
   * - north band, flush with the north edge
     - ``u_csp``, ``u_twd``, then 550 um kept free for the ECO result pins
     - R0
   * - middle north
     - ``u_smp0`` (flush west), ``u_wrk0``, ``u_wrk1``
     - R0
   * - middle south
     - ``u_smp1`` (flush west), ``u_wrk2``, ``u_wrk3``
     - MX
   * - south band, flush with the south edge
     - ``u_chp``, the south pin span, ``u_srf`` (flush east)
     - MX

Every macro has its signal pins on one long edge, and the orientations turn every edge towards the channel that
uses it: the middle rows face the lane channel, the north band faces the north channel and the south band the south
channel. The lane channel holds the capture unit at its west mouth beside the sample pins, the wipe unit at its west
end beside the sample banks, the lag product, the lane and the crossbar. The gap between the work banks is the
widest, because the twiddle, spectrum and energy buses cross there to the outer channels. The east strip, at least
220 um wide, holds the sequencer, the peak tracker, the CORDIC fit and the interface registers, with the result
registers at its north-east corner so that they reach the east pins and the north pins alike. A strip of 20 um at 30%
density in front of every macro pin edge keeps room for the pins' escapes. The channel widths and gaps are set in
flow/settings.tcl and the measured outline of each run is in runs/.

Pins are on Metal2 (vertical edges) and Metal3 (horizontal edges). Samples are on the west edge across the lane
channel, commands in the lower and results in the upper part of the east edge, and the register port, scan, clocks
and resets in the south span between the chip table and the surface bank, with ``clk_core`` at its middle. Signals
route on Metal1 to Metal5.

Power
-----

The grid has Metal1 followpin rails, horizontal Metal5 straps of 1.2 um at a pitch of 30.24 um, vertical TopMetal1
straps of 4 um at a pitch of 37.8 um, and a ring of Metal5 and TopMetal1. The Metal5 straps run in the middle of a
row between two rails, because a strap over a rail blocks that rail's vias up to TopMetal1. Over the SRAMs the
Metal5 straps take vias down to the macros' Metal4 supply pins, and ``VDDARRAY!`` is joined to ``VDD``. The block's
supply pins are its TopMetal1 straps, and TopMetal2 stays empty, so TM2.bR does not apply inside the block.

The static drop limit is 3% per rail (36 mV at 1.2 V). The drop of the block and that of the chip's grid add, so the
chip must keep its own part of the limit. The block's drop is computed with feed points on the TopMetal1 straps
where the chip's TopMetal2 straps would cross them: each rail's straps every 150 um, the first VDD strap 75 um above
the core's lower edge and each VSS strap half a pitch above a VDD strap. scripts/power_sources.tcl writes these
points from the power grid into signoff/coho_acq.power.toml. Idle standard-cell power, with samples
streaming and no command pending, must be at most 15% of the full-load power. The clock gates of the core and the
front end are what keep it there, because the sequencer, the synchronizers and the SRAM clock pins are the only
loads of the core tree that run while idle.

Speed grade coho_acq_125
------------------------

The speed grade is the base revision with the core clock at 8.0 ns (125 MHz) at the slow corner. Its RTL, macros,
outline, pins, power grid and scan are the base's, and every target not named here is the base's. It is built by
the same flow with ``REVISION=125`` in a build folder of its own (``make grade``, ``make signoff-125``), and its
limits stand in signoff/coho_acq_125.limits.toml. The synthesized netlist is the base's cell for cell, because the
area script of ABC maps the same gates at 8.0 ns as at 8.47 ns. There is no north-edge revision of the speed grade.

.. list-table::
   :header-rows: 1

   * - target
     - coho_acq_125
   * - ``clk_core``
     - 8.0 ns at the slow corner, setup uncertainty 0.25 ns, hold uncertainty 50 ps, 5% OCV
   * - ``clk_fe``, ``clk_reg``
     - 48.876 ns and 40 ns, asynchronous to the core, as in the base
   * - ``shift``
     - 25 MHz on every clock, eight chains
   * - core insertion delay
     - at most 3.0 ns at both corners
   * - idle standard-cell power
     - at most 15% of full load, from the workload run at 8.0 ns
   * - throughput
     - ``bin_cycles x lanes`` at most 13,200

The port budgets follow the base's rule, the larger external delay of the stated time and the share of the period.
At 8.0 ns, 40% is 3.2 ns, so the command and result ports keep the stated 3.4 ns.

.. list-table::
   :header-rows: 1

   * - ports
     - stated
     - share of 8.0 ns or of the port's clock
     - SDC delay
   * - ``cmd_data``, ``cmd_valid`` (input)
     - 3.4 ns
     - 40% = 3.2 ns
     - 3.4 ns
   * - ``res_data``, ``res_valid`` (output), ``res_ready`` (input)
     - 3.4 ns
     - 40% = 3.2 ns
     - 3.4 ns
   * - ``cmd_ready`` (output)
     - none
     - 40% = 3.2 ns
     - 3.4 ns, the command port's stated time
   * - ``s_axis_tdata``, ``s_axis_tvalid`` (input)
     - 22 ns
     - 45% of 48.876 ns = 21.994 ns
     - 22.0 ns
   * - ``s_axis_tready`` (output)
     - none
     - 40% of 48.876 ns
     - 19.55 ns
   * - ``reg_*`` (inputs and outputs)
     - 20 ns
     - 50% of 40 ns
     - 20.0 ns

The constraints file is the base's (constraints/coho_acq.sdc), which takes the period from the revision.

Magnitude unit region
~~~~~~~~~~~~~~~~~~~~~

Placed freely, the magnitude unit spreads from the lane channel, where lane 0's output registers feed its entry
registers, to the surface bank in the south channel. Its squaring pipeline then crosses the middle-south row, and
the router takes those nets round ``u_wrk3``. In run F13 this cost 2.03 ns after detailed routing at 8.47 ns, which
the placement estimate and global routing did not show and which three ECO rounds bought back. At 8.0 ns the same
layout misses by 0.17 ns after its ECO. The unit's inputs are registered at both ends already (lane 0's output
registers, and ``pair_i``, ``pair_j``, ``index_a`` and ``valid_a`` at the unit's entry), so the loss lies inside
the unit and is a matter of placement, not of pipelining.

The speed grade therefore keeps the whole unit in a region of the south channel under ``u_wrk3``. The unit is its
registers, whose names start with ``u_magnitude.``, and every combinational cell whose outputs reach only cells of
the unit. The region spans x 1,285.44 to 1,997.28 um, from the east end of the middle gap to 5 um short of the east
strip, so the command pins' boundary registers stay outside it. It starts on the first row above a strip of 42.68 um
at the pin edge of ``u_srf``: the 20 um pin front and six rows, which the surface bank's read registers, its read
gate, the OR gates of its users and the buffer of the SRAM branch at its clock pin fill once legalised. Its height
is the unit's measured cell area at the placement density of 0.60, grown by 33% in whole rows, and it may reach the
macro halo under ``u_wrk3``. The growth is the unit's own in placement repair at 8.0 ns, where the flow allows 18%
for the whole design. The peak tracker does not fit beside it: the two units measure 108,806 um2 before repair,
about 90% of the channel.

The global placer's own regions cannot serve here, since they count every placement blockage of the core as fixed
area inside the region. Placement therefore runs the timing-driven global placement of the base, removes the
buffers that it put on the unit's nets for their old places, and moves the unit's cells into the region by rank:
each cell's place in x and in y is its rank among the unit's cells, as a share of the region's width and height.
This keeps the order of the timing-driven placement and spreads the unit evenly, and the legaliser then moves
every other cell out of the region. A group on the region holds the unit inside it in every later legalisation.
Before each one, a cell that repair or the clock tree placed inside the region joins the group when it belongs to
the unit or shares a net with it, and a cell outside the region stays out (flow/grade125.tcl).

With the whole unit south of the middle-south row, the buses between it and the lane channel cross that row where
the vertical layers are free, and the nearest crossing is the 100 um gap between ``u_wrk2`` and ``u_wrk3``. The
speed grade therefore derates Metal2 by 0.45 in global routing, where the base takes 0.65 to shorten detailed
routing (runs/eleventh_pass.rst, runs G4 and G5).

The strip at ``u_srf``'s pins is full once the region has pushed the channel's other cells out of the south
channel. The diodes that the flow puts beside each load of a macro output, and the read registers that the ECO
resizes, were then legalised up to 194 and 333 um from their pins in run G5, and the ECO buffered the long read
nets that resulted, which cost the surface bank's read path about 0.5 ns and left two of its pins over their
Liberty limits. A stage of the speed grade alone (flow/grade125_reads.tcl, after the clock-slew repair) therefore
removes the buffers that a macro output drives alone, takes such diodes and registers into the region's first row
above their pins, gives each SRAM input that the ECO buffered at its driver a buffer beside the pin, and routes
those nets again (runs/eleventh_pass.rst, run G5).

The magnitude unit's gated clock ``gclk_mag`` (``u_cg_mag``) clocks the unit's registers in the region and the
peak tracker's on both sides of ``u_wrk3``. The global placer put its clock gate at the region's top edge, and the
tree's builder put the tree's root at the centre of the gate's sinks, above the macro: the 660 um of wire between
them, driven by the gate's ``sg13g2_slgcp_1``, raised the core insertion delay to 3.257 ns at the slow corner in
run G5, over the 3.0 ns limit. The same stage therefore takes any clock gate farther than 50 um from the one buffer
that its output drives to a site beside that buffer (only ``u_cg_mag``'s, at 175 um; every other gate stands within
9 um of its root). The registers on ``gclk_mag`` then see their clock about 0.35 ns earlier: the scan paths
from the peak tracker to the sequencer, on the ungated clock, lose as much hold, and the paths into the unit from
registers on other clocks lose as much setup, such as ``u_magnitude.srf_wdata`` from the surface bank's read
registers (runs/twelfth_pass.rst, and run G11 in runs/fifteenth_pass.rst). The stage therefore times its routed
result on an extraction and, below the flow's margin of 50 ps in setup or hold, runs up to two rounds of setup and
hold repair as the ECO does, legalises the new and resized cells and routes their nets again, with those of every
pin whose net repair changed.
