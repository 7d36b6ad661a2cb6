.. ============================================================================
.. specification.rst : Ingalls-NPD preamble detector specification
.. ============================================================================

===========================================
Ingalls-NPD preamble detector specification
===========================================

1 Design
========

Ingalls-NPD detects NB-IoT random-access preambles (NPRACH, format 0, 3.75 kHz
subcarrier spacing) in the uplink baseband of a LEO satellite payload. The front
end delivers one complex tone for each subcarrier, symbol group and antenna,
already summed over the symbol group's five symbols. The detector correlates
these tones against every start subcarrier, delay and residual-Doppler
hypothesis, adds the two antennas and the repetitions non-coherently, and
reports each start subcarrier whose best hypothesis clears a noise-floor
threshold.

The allocation has 48 subcarriers in four hopping sets of 12. Each set is
processed by one copy of the hardened partition ``npd_corr``, so the top
``npd_top`` holds four partitions (``u_corr0`` to ``u_corr3``) in a 2x2 array.
The top also holds the tone input, a ping-pong tone buffer, the sequencer with
its hop generator, the broadcast to the partitions, the result collector with
the threshold, the report queue, the register port and the PLL ``u_pll``
(``pll_122m88``, a black box) with its control.

The datapath runs on the main clock ``clk_main`` at 122.88 MHz (8.138 ns), which
the PLL makes from the 30.72 MHz reference. The process is IHP SG13G2.

2 Hierarchy
===========

The levels are listed below.

=================== ============== ================= ==========================================
Level               Module         Instances         Contents
=================== ============== ================= ==========================================
top                 ``npd_top``    1                 tone input, tone buffer, sequencer, hop
                                                     generator, broadcast, collector, report
                                                     queue, register file, PLL control
hardened partition  ``npd_corr``   ``u_corr0..3``    ``LANES`` lanes (``npd_lane``), four
                                                     two-port SRAMs, result arbiter
black box           ``pll_122m88`` ``u_pll``         PLL, views written from its figures
=================== ============== ================= ==========================================

SRAMs, clock gates and synchronizers sit behind wrappers: ``npd_sram_2p``
(RM_IHPSG13_2P_512x32_c2_bm_bist), ``npd_sram_1p``
(RM_IHPSG13_1P_512x32_c2_bm_bist), ``npd_clkgate`` (sg13g2_slgcp_1),
``npd_sync`` (two flip-flops) and ``npd_rst_sync`` (asynchronous assertion,
two-stage synchronous release).

The 18 SRAMs are listed below. Port A of each two-port SRAM writes and port B
reads. A_DLY and B_DLY are tied to 1, A_BM and B_BM to all ones, and the BIST
inputs are tied inactive. Every SRAM pin is on Metal2 along the bottom edge of
the macro.

=============================== ====== ================= ============================
Macro                           Count  Size (um)         Use
=============================== ====== ================= ============================
RM_IHPSG13_2P_512x32_c2_bm_bist 8      685.49 x 219.77   coherent grid, one per lane
RM_IHPSG13_2P_512x32_c2_bm_bist 8      685.49 x 219.77   non-coherent grid, one per lane
RM_IHPSG13_1P_512x32_c2_bm_bist 2      416.64 x 191.34   tone banks ``u_tbuf0``, ``u_tbuf1``
=============================== ====== ================= ============================

3 Signal processing
===================

3.1 Input tones
---------------

A tone is 32 bits, I in bits 31:16 and Q in bits 15:0, both two's complement.
A repetition holds 384 tones in the order symbol group ``i`` (0 to 3), antenna
``a`` (0 to 1), subcarrier ``s`` (0 to 47). Its buffer address is
``(2*i + a)*48 + s``. Subcarrier ``s`` belongs to hopping set ``p = s / 12``
(partition ``p``) at index ``n = s mod 12`` within the set.

3.2 Hopping
-----------

The hop follows 3GPP TS 36.211, clause 10.1.6.1, with ``N_sc^RA = 12``. For the
start index ``k`` (0 to 11) within a set and symbol group ``i`` of repetition
``t`` (0 to R-1 within the occasion), the subcarrier index within the set is

::

    n(k, 4t) = (k + off(t)) mod 12

where the in-repetition pattern, starting from ``n0 = n(k, 4t)``, is

=========== ===================================================
Group ``i`` Index within the set
=========== ===================================================
0           ``n0``
1           ``n0 xor 1``
2           ``((n0 xor 1) + 6) mod 12``
3           ``(n0 + 6) mod 12``
=========== ===================================================

and the repetition offset is ``off(0) = 0`` and
``off(t) = f(t)`` for ``t >= 1``, with
``f(-1) = 0`` and

::

    f(t) = (f(t-1) + (sum over m = 0..8 of c(10t + 1 + m) * 2^m) mod 11 + 1) mod 12

``c(n)`` is the length-31 Gold sequence of clause 7.2 with ``Nc = 1600`` and
``c_init`` equal to the programmed cell identity (``CELL_ID``, 0 to 503):
``x1(0) = 1``, ``x1(1..30) = 0``, ``x1(n+31) = x1(n+3) xor x1(n)``,
``x2(0..30)`` the bits of ``c_init``, ``x2(n+31) = x2(n+3) xor x2(n+2) xor
x2(n+1) xor x2(n)``, and ``c(n) = x1(n+1600) xor x2(n+1600)``.

The absolute start subcarrier of start ``k`` in set ``p`` is ``12p + k``. The
tone used for start ``12p + k`` at group ``i`` of antenna ``a`` is the tone at
subcarrier ``12p + n(k, 4t + i)``.

3.3 Hypotheses
--------------

Each start subcarrier has 80 hypotheses ``h = 5*dly + dop``, with delay index
``dly`` 0 to 15 and Doppler index ``dop`` 0 to 4 (residual Doppler
``v = dop - 2``). The phase of hypothesis ``h`` for a tone at set index ``n`` and
group ``i`` is the 10-bit value

::

    phi = (64 * dly * n + 32 * v * i) mod 1024

One delay step is a sixteenth of the symbol time, and one Doppler step is 1/32
of a cycle per symbol group (about 22 Hz at the 1.4 ms group length).

3.4 Sine table
--------------

``Q[j] = floor(2047 * sin(2*pi*j/1024) + 0.5)`` for ``j`` = 0 to 256. For a
phase ``m`` with quadrant ``q = m >> 8`` and ``r = m & 255``:

=== ================
q   ``sin(m)``
=== ================
0   ``Q[r]``
1   ``Q[256 - r]``
2   ``-Q[r]``
3   ``-Q[256 - r]``
=== ================

and ``cos(m) = sin((m + 256) mod 1024)``. Both are 12-bit two's complement.

3.5 Derotation and coherent accumulation
----------------------------------------

With ``c = cos(phi)`` and ``s = sin(phi)``, the derotated products are

::

    Ir = I*c + Q*s
    Qr = Q*c - I*s

exact in 29-bit two's complement. The sample is
``sI = sat16(Ir >>> (11 + DSHIFT))`` and ``sQ = sat16(Qr >>> (11 + DSHIFT))``,
where ``>>>`` is an arithmetic shift (rounding toward minus infinity), ``DSHIFT``
is the programmed derotation shift (0 to 3) and ``sat16`` clamps to
-32768..32767.

The coherent word of start ``k`` (local 0 to 5 in its lane) and hypothesis ``h``
is at grid address ``80*k + h``, holding I in bits 31:16 and Q in bits 15:0. In
symbol group 0 of each antenna the sample is written without reading the word.
In groups 1 to 3 the new word is ``sat16(C.I + sI), sat16(C.Q + sQ)``.

The default ``DSHIFT`` of 3 follows from the largest sample. A full-scale tone
at 45 degrees (I = Q = 32767) derotated to zero phase gives
``32767 * 2047 * sqrt(2) >> 11``, about 46,300, and four groups add to about
185,300. A shift of 3 brings this to about 23,200, below 32,767, so
saturation is a guard only.

3.6 Fold and peak
-----------------

After the four groups of an antenna, every coherent word is folded into the
non-coherent word at the same address:

::

    P = (C.I^2 + C.Q^2) >> PSHIFT            (unsigned, 32 bits)
    N = P                        in the first fold of a window
    N = min(N + P, 2^32 - 1)     otherwise

``PSHIFT`` is the programmed power shift (0 to 15). A window of ``R``
repetitions has ``2R`` folds, antenna 0 then antenna 1 of each repetition.
During the last fold, for each start, the peak is the largest new ``N`` over
``h`` = 0 to 79 (the lowest ``h`` wins a tie), and the noise sum is the sum of
all 80 new ``N`` values (39 bits).

One fold adds at most ``2 * 32768^2 = 2^31``, and a window of ``R``
repetitions adds ``2R`` folds. With ``PSHIFT`` at least ``log2(2R)`` (8 at 128
repetitions) ``N`` stays below ``2^32``, and its saturation is a guard only. The noise sum of 80 such values needs
``32 + 7 = 39`` bits.

3.7 Detection and report
------------------------

A start subcarrier is detected when its peak is not zero and

::

    1280 * peak >= THRESHOLD * noise

``THRESHOLD`` is unsigned 16 bits with four fraction bits, so the rule reads
peak / mean >= THRESHOLD / 16 with the mean taken over the 80 hypotheses. The
nonzero rule keeps a silent or very weak window from reporting every start.

A clean preamble on the hypothesis grid gives a peak of exactly four times the
mean, because the four symbol groups of a start use only four set indices and
the delay hypotheses therefore share its energy. The reset value 0x0030 (3.0)
lies below that ratio.

A detection becomes a 48-bit report:

========= ================= ============================================
Bits      Field             Value
========= ================= ============================================
47:40     ``seq``           window number, modulo 256
39:34     ``start``         absolute start subcarrier, 0 to 47
33:27     ``hyp``           hypothesis ``h`` of the peak, 0 to 79
26:0      ``peak``          peak bits 31:5
========= ================= ============================================

Every window that opens takes the next window number, lost windows included,
and the first window after a main-domain reset is number 0.

Reports of one window may leave in any order. Reports of a later window never
leave before those of an earlier one.

4 Schedule
==========

4.1 Tone buffer
---------------

The tone buffer has two banks, one single-port SRAM each. Tones are written
into the fill bank. A bank records the repetition index ``t``, whether the
repetition opens a window, and whether a repetition was dropped or discarded
since the previous stored bank. The input counts ``t`` from 0 at a tone with
``tone_first`` and ``tone_window`` both high, and adds one at every other
``tone_first``. When the 384th tone is written the bank is full. When a bank is
full and the other bank is free, the banks swap, the full bank is handed to the
sequencer and the other bank becomes the fill bank. While both banks are full
(one processing, one waiting) the input drops every tone, counts it in
``DROP_TONES`` and waits for the next ``tone_first``. A dropped repetition
counts no framing error. A ``tone_first`` before the 384th tone of a stored
repetition discards the partial repetition, counts a framing error and starts
the repetition afresh. Tones before the first ``tone_first`` after a reset are
ignored and not counted.

A bank holds the 384 tones of one repetition at addresses 0 to 383, which
leaves 128 of the SRAM's 512 words unused.

4.2 Windows
-----------

A window opens when a bank with ``t = 0`` that opens a window reaches the
sequencer. The sequencer then takes the configuration (Section 7.3) and
processes banks ``t = 0`` to ``R-1``. A bank whose ``t`` is not the expected
next index, or a bank with ``t = 0`` that opens a window while a window is
open, closes the open window without reports and counts it in ``LOST_WINDOWS``.
A window whose input lost a repetition (a dropped or discarded repetition,
marked with ``tone_window`` or not) is closed in the same way when its next
bank arrives. A bank that closes a window is freed unless it opens a window. A
bank that belongs to no open window is freed without processing, within 8
cycles of reaching the sequencer.

4.3 Lane schedule
-----------------

A lane covers six start subcarriers. Lane ``l`` of partition ``p`` covers the
absolute starts ``12p + 6l`` to ``12p + 6l + 5``. The sequencer issues one
broadcast word per cycle, in slots of 80 cycles. In each slot it issues one
word to each lane in the order ``(p, l)`` = (0,0), (1,0), (2,0), (3,0), (0,1),
(1,1), (2,1), (3,1) on the first eight cycles of the slot, so the eight lanes
run one schedule at offsets of 0 to 7 cycles. One repetition is processed as
below.

================================= ====== =========== =========================================
Phase                             Slots  Cycles      Broadcast words
================================= ====== =========== =========================================
antenna 0, groups 0 to 3          24     1,920       tone words, slot ``6i + j`` carries start
                                                     ``j`` (local) of group ``i``
fold                              6      480         one fold word per lane in the first slot
antenna 1, groups 0 to 3          24     1,920       as antenna 0
fold                              6      480         as above
total                             60     4,800       plus pipeline fill
================================= ====== =========== =========================================

A lane retires one hypothesis per cycle: a tone word starts 80 updates, a fold
word starts 480 fold steps. The lane's slot starts when its word arrives, never
on a count of its own.

A lane grid holds 6 starts x 80 hypotheses = 480 words, at addresses 0 to 479
of its 512-word SRAMs. One antenna takes 24 slots of 80 cycles (1,920) and one
fold of 480, so a repetition of both antennas takes ``2 x (1,920 + 480) =
4,800`` cycles.

4.4 Latency
-----------

The path from a buffer read to the first grid write is given below, in
``clk_main`` edges.

====== ================================================================= ============================
Edge   Event                                                             Requirement
====== ================================================================= ============================
0      buffer address latched by the SRAM
1      tone data registered beside the buffer
2      broadcast register (channel mouth for SW, SE; cross for NW, NE)
3      partition input register ``bc_*``                                 within 4 edges of the read
4..7   phase, sine table, products, derotated sample, grid read
8      first hypothesis written into the coherent grid                   within 8 edges of edge 3
====== ================================================================= ============================

The coherent read-modify-write reads the word on port B, registers the read
data with no logic between the pin and the register, adds the sample with
saturation and writes the sum on port A in the next cycle. A word is touched
once in each 480-cycle pass over the grid (six slots of 80 cycles), so no
forwarding is built. An assertion in the RTL checks that no word is read while
its write is pending.

The partition input register at edge 3 is one edge inside the limit of 4. The
first sum is written at edge 8, five edges after the partition input register,
which leaves three edges of the limit of 11. The bench's latency checkers hold
both figures to exactly these edges, so that one added stage fails although it
would stay within the limits.

4.5 Results
-----------

During the last fold of a window each lane emits one result for each of its six
starts at 80-cycle intervals. A result is 84 bits,
``{start[5:0], hyp[6:0], peak[31:0], noise[38:0]}``, and leaves the partition on
``res_data[20:0]`` in four consecutive beats with ``res_valid`` high, bits 83:63
first. A partition holds at most one waiting result per lane and sends lane 0's
first when both wait.

4.6 Throughput
--------------

A repetition of both antennas takes 4,800 cycles plus pipeline fill. The figure
``repetition_cycles`` is the largest number of ``clk_main`` cycles, over the
windows of a run whose final repetition finds the sequencer idle, from the last
tone of a window's final repetition on ``tone_*`` to that window's last report
accepted on ``rpt_*``, with ``rpt_ready`` high and a preamble on the last start
subcarrier processed. The limit is 5,000.

The 200 cycles above 4,800 hold the fill and drain of the pipeline. Their plan
is given below, counted from the edge that takes the last tone. The RTL may
use fewer cycles in any step.

================================================================== =======
Step                                                               Cycles
================================================================== =======
pin register, bank write, swap and first broadcast read            4
configuration copy at the window start, only when ``R`` = 1        24
broadcast words of one repetition                                  4,800
offset of the last lane in the slot                                7
broadcast read to the partition input register (edges 0 to 3)      3
fold and peak pipeline after the last fold step                    8
result beats of both lanes and the two ``res_*`` registers         10
collector and threshold                                            6
queue, output register and the last eight reports                  10
total                                                              4,872
left against the limit of 5,000                                    128
================================================================== =======

The configuration copy crosses two ``clk_ref`` synchronizer stages and a
capture (about 12 ``clk_main`` cycles) and returns through two ``clk_main``
stages. It takes about 16 cycles, and 24 are planned because the two clocks
are asynchronous.

Processing a bank takes less than 5,000 cycles and at least 4,800 cycles,
counted from its hand-over to the sequencer. A repetition that starts at least
5,000 cycles after the previous one therefore always finds a free bank. Whether
a repetition that starts within that span finds a free bank is free. An NPRACH
repetition lasts 5.6 ms, or 688,128 ``clk_main`` cycles, so the detector is
busy for less than 1% of the time.

5 Broadcast and result formats
==============================

The broadcast word ``bc_data[48:0]`` is sent with one ``bc_valid`` for each
partition. Its fields are listed below.

======== ========== =================================================================
Bits     Field      Tone word (``fold`` = 0) / fold word (``fold`` = 1)
======== ========== =================================================================
48:47    dshift     ``DSHIFT`` / 0
46       fold       0 / 1
45       last       0 / last fold of the window
44       first      group 0 (write without read) / first fold of the window
43:42    group      symbol group ``i`` / 0
41:38    index      set index ``n`` of the tone / 0
37:32    start      absolute start subcarrier / lowest start of the lane
31:0     data       tone / ``PSHIFT`` in bits 3:0, zero above
======== ========== =================================================================

The lane is ``start / 6 mod 2`` and the local start ``start mod 6``.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

The clocks are listed below.

============ ========================== ========= ======== =========================================
SDC clock    Source                     Period    Mode     Sinks
============ ========================== ========= ======== =========================================
``clk_main`` ``u_pll/CLK_OUT``          8.138 ns  func     partitions, tone buffer, top datapath
``clk_ref``  port ``ref_clk``           32.552 ns func     register port, register file, PLL control
``clk_test`` port ``test_clk``, bypass  40 ns     shift    every main-domain register
``clk_ref``  port ``ref_clk``           40 ns     shift    the ref-domain chain
============ ========================== ========= ======== =========================================

``clk_main`` and ``clk_ref`` are asynchronous. The main clock leaves the block
on two ports, ``fe_clk`` (west edge, for the front end) and ``ctl_clk`` (north
edge, for the controller), each on its own buffered branch of the main tree.
Their edges are balanced to the mean arrival at the main-domain registers, so
the ``tone_*`` and ``rpt_*`` budgets count from these edges.

6.2 Resets
----------

``rst_n`` asserts asynchronously and is released through an ``npd_rst_sync``
in each domain. It resets everything. The ref domain has no other reset.

The main domain is also reset while ``CONTROL.SOFT_RESET`` is 1 or PLL LOCK is
low. The request is synchronized into ``clk_main``. One cycle after the
synchronized request rises, ``rpt_valid`` is cleared through its D input and
``tone_*`` is ignored. Two cycles later the main-domain reset asserts. It
releases two cycles after the request falls, but not before it has been
asserted for 12 cycles (97.7 ns, three ``clk_ref`` periods). A request of any
length, even a single cycle, therefore gives a reset of at least 12 cycles.
``clk_main`` must run meanwhile, so ``PLL_CONTROL.ENABLE`` can be cleared only
while ``STATUS.MAIN_RESET`` is 1 (Section 8). To stop the PLL, the host sets
``SOFT_RESET`` and reads ``MAIN_RESET`` as 1 before it clears ``ENABLE``.

A main-domain reset alone does the following.

* ``rpt_valid`` is low and ``tone_*`` is ignored until the reset has ended.
* The tone buffer, sequencer, partitions, collector and report queue return to
  their reset state. An open window is abandoned and not counted.
* The counters ``DROP_TONES``, ``FRAMING_ERRORS``, ``LOST_WINDOWS``,
  ``DROP_REPORTS`` and ``WINDOWS_DONE`` and the window number clear.
* The register port and register file keep working. ``STATUS.MAIN_RESET`` reads
  1, the status shadows hold values from before the reset, and
  ``STATUS.RESET_SEEN`` is set and stays set until the host writes 1 to it.
* After the reset the main domain takes the committed configuration.

The partitions receive the main-domain reset from the top through one register
stage.

6.3 Modes
---------

In ``func``, ``test_mode`` and ``scan_en`` are 0. In ``shift`` both are 1.
``test_mode`` selects the PLL bypass, so ``clk_main`` is ``test_clk``, and
drives the reset pin of every main-domain and partition register from
``rst_n`` through a multiplexer after the partition reset stage. The reset
stages, the soft-reset bit and the LOCK synchronizers are kept out of the scan
chains. The eight main-domain chains shift on ``clk_test``. The ref-domain chain
shifts on ``ref_clk``, which the tester must drive at 25 MHz (40 ns) in this
mode, the rate at which ``shift`` is timed.

7 Register file
===============

7.1 Port
--------

The register port is a four-phase handshake on ``clk_ref``: ``reg_req`` rises
with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, ``reg_ack`` rises with
``reg_rdata`` valid, ``reg_req`` falls, ``reg_ack`` falls. Its timing is
given in the Ingalls-NPD interface, Section 4.

7.2 Map
-------

The registers are listed in the Ingalls-NPD interface, Section 5. The whole
register file is in the ref domain, so every access is served there.
``REVISION`` (0x09) is a constant that gives the design revision.

7.3 Configuration
-----------------

The configuration registers (``REPETITIONS``, ``SHIFTS``, ``CELL_ID``,
``THRESHOLD``) are a staged set. Writing 1 to ``COMMIT.COMMIT`` copies the whole
staged set into the committed set in one ``clk_ref`` cycle. The main domain
copies the committed set through a request and acknowledge handshake after
every main-domain reset and at every window start, and holds it static for the
window. A window therefore uses one committed set as a whole.

7.4 Status
----------

Counters and status bits of the main domain are copied into ref-domain shadow
registers through a request and acknowledge handshake that repeats while the
main domain runs. Counters saturate at 65,535.

8 PLL
=====

``pll_122m88`` multiplies the 30.72 MHz reference by four. Its pins are
listed below.

============ ====== ============================================================
Pin          Dir    Function
============ ====== ============================================================
REF_CLK      in     reference clock
BYP_CLK      in     bypass clock (``test_clk``)
BYPASS       in     ``test_mode``; CLK_OUT follows BYP_CLK
EN           in     enable, 1.5 ns setup and 0.8 ns hold to REF_CLK
TRIM[3:0]    in     loop trim, same timing as EN
LOCK         out    asynchronous lock indication
CLK_OUT      out    122.88 MHz, four times REF_CLK
VDD, VSS     supply core supply, north edge
AVDD, AVSS   supply 1.2 V analog supply, 3 mA, south edge
============ ====== ============================================================

With EN high, CLK_OUT runs at four times REF_CLK and LOCK rises after the lock
time. With EN low, CLK_OUT stops low and LOCK is low.

The behavioral model locks 16 REF_CLK cycles after EN rises or after the last
TRIM change, and a TRIM change drops LOCK for those 16 cycles while CLK_OUT
keeps running. The Liberty views give an arc from BYP_CLK to CLK_OUT for the
bypass and no arc from REF_CLK to CLK_OUT. BYPASS is driven by ``test_mode``
alone.

EN and TRIM come from ``PLL_CONTROL``, held in ``npd_pll_ctl`` on
``clk_ref``. A write with ``ENABLE`` at 1 always takes effect. A write with
``ENABLE`` at 0 clears it only if ``STATUS.MAIN_RESET`` is 1 on the edge on
which the write takes effect, and otherwise leaves it at 1. ``TRIM`` is
written in both cases. A disable written while ``MAIN_RESET`` reads 0
therefore leaves ``clk_main`` running, but one that carries a new ``TRIM``
still drops LOCK and gives one main-domain reset.

``MAIN_RESET`` is taken through a two-flop synchronizer from a register of
the reset sequence that rises one ``clk_main`` cycle before the reset asserts
and falls with its release. It therefore rises only after the reset has
asserted, but it lags the release by up to three ``clk_ref`` edges. While
``SOFT_RESET`` is 1 the reset cannot release, so a disable made after the
host has read ``MAIN_RESET`` as 1 in a soft reset always finds the main
domain in reset.
After a reset caused by LOCK alone, a disable within those three edges stops
``clk_main`` with the main domain out of reset. The main domain then holds its
state, and it is reset again by the low LOCK when the PLL restarts. The
Ingalls-NPD interface, Section 7, lists these outcomes.

The PLL is 240 x 180 um and is placed in R0 with its signal pins facing north.
A keep-out of 30 um surrounds it, so it occupies 300 x 240 um of the floorplan.

9 Floorplan
===========

9.1 Partition
-------------

``npd_corr`` is about 1,420 x 960 um. The two coherent SRAMs lie along its north
edge in R0 with their pins facing down, and the two non-coherent SRAMs along
its south edge in MX with their pins facing up. Lane 0 takes the west half and
lane 1 the east half of the logic band between them. The pins lie on the east
edge within the band. Partition utilization is the standard-cell area of the
routed partition (fill, decap and tap cells aside) over the core area less the
macros and their halos. Its target is 52%.

Each SRAM has a halo of 10 um on its pin edge and of 20 um on the side that
faces the other SRAM of its row. Its outer side lies on the core edge. No cell
is placed in a halo. Accumulation logic lies under the pins of the coherent
SRAMs and fold and peak logic above the pins of the non-coherent SRAMs. Each
SRAM's output registers are placed within 20 um of its pins.

The width follows from the SRAMs. Two of them side by side with the 40 um
channel between them take ``2 x 685.49 + 40 = 1,410.98`` um of core, and a
margin of about 5 um on each side for the pins gives the 1,420 um. The height
follows from the cell area. The two SRAM rows take ``2 x 219.77 = 439.54`` um
and their pin-edge halos 20 um, and the logic band is sized for 52%
utilization. At the planned core of about 1,411 x 952 um the area left for
cells is given below.

=================================================== ============
Item                                                Area (um2)
=================================================== ============
core, 1,411 x 952                                   1,343,270
four SRAMs, 4 x 685.49 x 219.77                     -602,600
four pin-edge halos, 4 x 685.49 x 10                -27,420
four side halos, 4 x 229.77 x 20                    -18,380
left for cells                                      694,870
52% of it                                           361,330
=================================================== ============

At the estimate of 17,000 cells this is about 21 um2 per cell, and the logic
band is about 490 um tall. If the trial netlist's cell area differs, the band
height changes to keep 52% and the width stays. Counted with the macros, as
``signoff`` counts it, the same partition is about 72% full (963,930 of
1,343,270 um2).

The synthesized partition has 287,650 um2 of cells (22,610 cells). Up to
routing, scan, the spare cells of Section 9.5, the clock tree and repair
grew the cell area by 1.256 (run R15), to 361,288 um2, and at 52% that needs
694,785 um2 of free core. The SRAM rows take 229.77 um at the south edge
(the SRAM and its pin-edge halo) and 233.02 um at the north edge (the SRAM's
59 rows and its halo). The largest whole number of 3.78 um rows that leaves
at most that free area is

``floor((694,785 / 1,411.68 + 229.77 + 233.02) / 3.78) = 252``

which gives a die of 1,421.28 x 960.12 um (1,364,580 um2), over the die-area
goal of 1,360,000 um2. Run R15 routed that outline at 52.2%. The goal allows
``floor((1,360,000 / 1,421.28 - 2 x 3.78) / 3.78) = 251`` rows, so the core
is 1,411.68 x 948.78 um with 686,062 um2 of free area, the logic band is
128 rows (483.84 um) and the die is 1,421.28 x 956.34 um (1,359,218 um2). The
grown area then fills 52.7% of the free core, a little over the target,
which the goal does not allow to be met more closely. The routed figure is
given with its run in the table of runs.

9.2 Top
-------

``npd_top`` is a 1.3:1 rectangle of about 3,200 x 2,460 um. The partitions lie
in a 2x2 array, NW R0, NE MY, SW MX and SE R180, so every pin edge faces the
central vertical channel, 100 um wide. The horizontal channel is at most
100 um wide. A south band of about 300 um holds the tone buffer west of the
channel mouth and the PLL east of it, with a 30 um keep-out around the PLL
that holds no cells. No wire or strap crosses the PLL or its keep-out except
those that end on the PLL's pins. A north band of about 100 um holds the report
queue and the register port.

The height binds the outline. The south band (300 um), two partitions
(``2 x 960``), the horizontal channel (100 um) and the north band (100 um) add
to 2,420 um, and about 20 um at the north and south edges give 2,460 um. At
1.3:1 the width is 3,198 um, taken as 3,200 um. Two partitions and the central
channel need ``2 x 1,420 + 100 = 2,940`` um, which leaves about 130 um at the
west and east edges. The south band is set by the PLL with its keep-out
(240 um) and holds the tone buffer's SRAMs (191.34 um tall, 833.28 um for the
two side by side) with room for their pin-side logic.

With the partition die of 1,421.28 x 956.34 um, margins of 20.16 um east and
west and 22.68 um north and south, the height is
``300 + 2 x 956.34 + 100 + 100 + 2 x 22.68 = 2,458.04`` um, which the 0.42 um
track grid rounds up to 2,458.26 um. The width at 1.3:1 on the 0.96 um grid
is 3,195.84 um, so the top's die is 7,856,206 um2 (7.86 mm2).

The instances are placed as below.

============ =============== ============
Instance     Position        Orientation
============ =============== ============
``u_corr0``  SW              MX
``u_corr1``  SE              R180
``u_corr2``  NW              R0
``u_corr3``  NE              MY
``u_tbuf0``  south band, W   MX
``u_tbuf1``  south band, W   MX
``u_pll``    south band, E   R0
============ =============== ============

Partitions 0 and 1 lie at the channel mouth next to the sequencer, which
issues each slot's words to partitions 0 to 3 in turn. The PLL's keep-out
reaches the south edge, where ``avdd`` and ``avss`` lie.

The top's units are placed by the traffic between them, in the manner of
"Profile-Guided Microarchitectural Floorplanning for Deep Submicron Processor
Design" (Ekpanyapong, Minz, Watewai, Lee and Lim, section "Profile-Guided
Floorplanning"). The traffic of each pair of units is given below.

======================= ====================== ================================= =============================================
From                    To                     Traffic                           Placement
======================= ====================== ================================= =============================================
PLL                     every register         every cycle                       clock root at the channel mouth
tone buffer             8 partition lanes      8 words of 49 bits per 80 cycles  buffer and sequencer at the channel mouth
tone input              tone buffer            384 words per repetition          input pins at the south end of the west edge
partitions              collector              48 results per window             collector along the horizontal channel
report queue            north pins             up to 48 reports per window       north band
register file           sequencer, collector   static                            north band
======================= ====================== ================================= =============================================

The sequencer and the broadcast source lie at the channel mouth between the
tone buffer and the PLL, with the broadcast registers of the SW and SE
partitions. The broadcast registers of the NW and NE partitions lie at the
channel cross, so both pairs are reached in one cycle from edge 2. The
counters lie in the north band beside their shadows, and only their
increment strobes cross the channel.

The tone input (``u_tone_in``) does not lie beside its pins, because no region
of the floorplan holds it there. Its pins lie on the west edge at y = 153 to
300 um. In release run R37 its control logic lies in the south band west of
the channel mouth, above ``u_tbuf1``, with the ``tone_valid``,
``tone_first`` and ``tone_window`` registers 1.1 to 1.5 mm from their pins
(x = 1,130 to 1,473 um). The 32 ``tone_data`` registers lie above and west of
``u_tbuf0``, 0.49 to 1.0 mm from their pins. The wires to them fit within
the port budget, and the tone relations keep the margins below at the
``fe_clk`` pin (run R37).

======================================= ========= ========
Relation at the ``fe_clk`` pin          Slack     Corner
======================================= ========= ========
``tone_*`` setup                        2.228 ns  slow
``tone_*`` hold                         0.316 ns  fast
======================================= ========= ========

Moving the tone input registers beside their pins would need a clock branch of
its own near the west edge, which this floorplan does not have.

9.3 Channels
------------

The lower half of the central channel carries the most wires. Its planned
wires are listed below.

=============================================================== =======
Wires                                                           Count
=============================================================== =======
broadcast to the cross registers, data and two valids           51
broadcast from the mouth registers to the SW and SE pins        51
results of SW and SE (``res_data`` and ``res_valid``)           44
configuration of the sequencer and its handshake                24
counter strobes, window status, PLL control and LOCK            11
scan chains, ``scan_en``, ``test_mode`` of SW and SE            18
soft-reset request, partition resets and the clock trunk        6
total                                                           205
=============================================================== =======

Metal2 and Metal4 give ``2 x 100 / 0.48``, about 416 vertical tracks in the
100 um channel, and about two thirds of them (280) are usable beside the
power straps and vias. The channel is then about 73% full. The horizontal
channel holds the collector and the threshold and carries little other
traffic.

Soft placement blockages keep the top's logic out of the central channel,
except level with the partitions' pins, where the boundary registers lie,
and at the cross. Without them the placer filled the channel with logic from
the bands, and global routing overflowed there.

9.4 Routing layers
------------------

The partitions route signals on Metal1 to Metal5, and their grid uses Metal5
and TopMetal1. The top routes signals on Metal1 to TopMetal1 outside the
partitions and uses TopMetal2 for power only. Over a partition the top places
only its TopMetal2 straps.

9.5 Spare cells
---------------

Each level holds spare cells for metal-only changes, about 1% of its cell
area, in clusters spread over its logic. The placed cells are split into
columns of equal cell count and each column into rows of equal count, and a
cluster sits at the median of each group, so the clusters follow the logic's
density. A cluster holds the cells below.

==================== ===== ===========================================================
Cell                 Count Inputs
==================== ===== ===========================================================
``sg13g2_inv_1``     1     tied low
``sg13g2_inv_2``     1     tied low
``sg13g2_nand2_1``   2     tied low
``sg13g2_nor2_1``    2     tied low
``sg13g2_mux2_1``    1     tied low
``sg13g2_buf_2``     2     tied low
``sg13g2_sdfrbpq_1`` 2     D, SCD and SCE low, RESET_B high, CLK on the root clock net
``sg13g2_tielo``     3     drives at most 8 pins
``sg13g2_tiehi``     1     drives the flops' RESET_B
==================== ===== ===========================================================

The flops' clock pins join the level's root clock net (``clk`` in a
partition, ``u_pll/CLK_OUT`` at the top), because a register with a tied
clock is unclocked and fails the constraint check. They are balanced by the
tree with the other registers and stay out of the scan chains. Spare cells
are named ``spare_N_ROLE`` and count in the utilization. Their locations are
listed in the integration notes.

10 Power
========

The partition grid has Metal1 rails, horizontal Metal5 straps across the SRAMs'
Metal4 supply pins and vertical TopMetal1 straps, which are its supply pins. The
top grid has Metal1 rails, vertical TopMetal1 straps in its own areas and
horizontal TopMetal2 straps over the whole die except the PLL and its
keep-out. The 3% static drop per rail is shared as 2.0% for the partition and
1.0% for the top. AVDD and AVSS run as dedicated straps from ``avdd`` and
``avss`` to the PLL's south pins, sized for the technology LEF's DC current
density and at most 12 mV of drop on the pair at 3 mA.

10.1 Core supply
----------------

The top is fed at the ends of its TopMetal2 straps on the east and west edges,
where the chip's ring joins it, and these are its sources at sign-off. The
partition's drop is measured from its TopMetal1 pins and the top's from the
strap ends to those pins, so a cell in a partition sees the sum. The shares are
given below for the 1.2 V supply.

==================== ======= ========
Level                Share   Drop
==================== ======= ========
``npd_corr``         2.0%    24 mV
``npd_top``          1.0%    12 mV
sum, per rail        3.0%    36 mV
==================== ======= ========

10.2 Analog supply
------------------

The pair ``avdd`` and ``avss`` carries 3 mA, and 12 mV of drop on the pair
together allows ``12 mV / 3 mA = 4`` ohm, or 2 ohm for each strap. The straps
are on TopMetal1, and the pins at both ends are on TopMetal1 as well, so no
via lies in the path. The kit's technology LEF
(``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef``) gives
TopMetal1 a sheet resistance of 0.021 ohm per square and an average DC limit
of 15 mA per um of width.

A strap has the width of the PLL's pin (6 um) and runs straight down from the
pin across the 30 um keep-out to the south edge, about 34 um in all. Its
resistance is ``0.021 x L / W``, so 2 ohm would allow a 6 um strap up to
571 um, and the DC limit needs only ``W >= 3 / 15 = 0.2`` um. The figures of
the planned straps are given below.

============================== ======================
Item                           Value
============================== ======================
one strap, 34 x 6 um           5.7 squares, 0.12 ohm
pair                           0.24 ohm
drop at 3 mA                   0.7 mV, limit 12 mV
DC limit of one strap          90 mA, load 3 mA
============================== ======================

Where a pin of the pair has to be on another layer, each TopVia1 cut adds
4.0 ohm, so an array of at least 40 cuts keeps that level below 0.1 ohm. The
straps are kept off the core grid, and the top's TopMetal1 straps leave a gap
around them.

11 Timing
=========

11.1 Corners and margins
------------------------

Setup is checked at the slow corner (1.08 V, 125 C) and hold at the slow and
fast (1.32 V) corners, with 5% OCV derate. The setup uncertainty is 3%
of the period (0.245 ns on ``clk_main``, 0.977 ns on ``clk_ref`` in ``func``)
and the hold uncertainty is 50 ps. Every stage other than the SRAM read path
is planned to 75% of the period (6.10 ns) before clock-tree synthesis, so that
scan, the tree, OCV and uncertainty fit. The multipliers and squarers are
split over two stages where the trial netlist shows it is needed.

11.2 SRAM read path
-------------------

The SRAM read path binds the period, because the SRAM's clock-to-output delay
takes most of it. Its budget at the slow corner is given below in ns. The
clock-to-output figures are read at 0.15 ns clock slew and 6 fF load from the
kit's slow Liberty views and derated by 5%.

========================================================= ========= =============
Item                                                      Two-port  Single-port
========================================================= ========= =============
period                                                    8.138     8.138
setup uncertainty, 3%                                     -0.245    -0.245
clock to output, 6.62 x 1.05 and 6.44 x 1.05              -6.951    -6.762
output register setup (``sdfrbpq_1``)                     -0.31     -0.31
OCV on the unshared 0.3 ns of the tree, 2 x 5% x 0.3      -0.03     -0.03
left for the output wire and the real skew                0.60      0.79
========================================================= ========= =============

The 0.60 ns holds only at the stated slew and load. At the largest entry of the
two-port table (6.86 ns) only 0.35 ns would remain, so the tree holds the SRAM
clock slew to 0.15 ns and the output register lies within 20 um of the pins.
An SRAM clocked early by up to 0.15 ns adds that amount to the margin.

The SRAM inputs need long holds at the slow corner (1.03 ns on data and 0.85 ns
on address, against 0.40 ns and 0.34 ns at the fast corner). They exceed a
flip-flop's clock-to-output delay, so hold buffers are expected on every SRAM
input.

11.3 Port budgets
-----------------

The port budgets count from the mean clock arrival at the block's registers,
which is also the edge of ``fe_clk`` and ``ctl_clk`` at their pins. The time
left inside the block at the slow corner is given below in ns.

============================ ========== ======== ==========================================
Ports                        Clock      Outside  Left inside the block
============================ ========== ======== ==========================================
``tone_*``                   clk_main   3.3      ``8.138 - 3.3 - 0.245 - 0.31 = 4.28``
``rpt_valid``, ``rpt_data``  clk_main   4.4      ``8.138 - 4.4 - 0.245 = 3.49``
``rpt_ready``                clk_main   4.4      ``8.138 - 4.4 - 0.245 - 0.31 = 3.18``
``reg_req`` to ``reg_wdata`` clk_ref    16       ``32.552 - 16 - 0.977 - 0.31 = 15.27``
``reg_ack``, ``reg_rdata``   clk_ref    16       ``32.552 - 16 - 0.977 = 15.58``
============================ ========== ======== ==========================================

Every port is registered beside its pin except ``rpt_ready``, whose 3.2 ns
cover the wire from the pin, the load enable of the report output register and
the queue pop. A difference between a port register's clock and the mean
arrival comes out of these figures. The minimum external delay is 0 on every
port.

11.4 Partition budgets
----------------------

``bc_*`` and ``res_*`` are registered on both sides of the partition boundary.
The period is shared as 60% for the top (4.883 ns) and 40% for the partition
(3.255 ns). The partition's constraints therefore set 4.883 ns of input delay
on ``bc_*`` and 4.883 ns of output delay on ``res_*``, and the partition's
Liberty views carry its share into the top.

12 Clock tree
=============

12.1 Structure
--------------

The main clock leaves ``u_pll/CLK_OUT`` on the PLL's north edge, crosses the
keep-out to the channel mouth and runs up the central channel to the cross as
one trunk. At the cross an H of equal arms reaches the four partition ``clk``
pins. The orientations of Section 9.2 place these pins symmetrically about the
cross, so the arms are equal by construction. The trunk and the H are placed
by script. Inside each partition the tree is built from its ``clk`` pin.

The top's own sinks branch from the trunk as far up as their place allows. The
south band branches at the mouth, the collector at the cross and the north
band from a branch that continues up the channel. They are delayed to the
partitions' internal latency. SRAM clock pins are balanced with the
registers. An SRAM may be clocked up to 0.15 ns early only where its read path
needs it, and it then stays inside its partition's share of the skew. Each
lane has a clock gate (``npd_clkgate``) that stops the lane while it is idle,
with its test enable on ``scan_en``.

``fe_clk`` and ``ctl_clk`` leave the tree on their own buffered branches. Each
is balanced so that its edge at the pin falls at the mean arrival at the
main-domain registers, from which the ``tone_*`` and ``rpt_*`` budgets count.
The branches are built for the 20 fF pin load of the block's constraints.

12.2 Insertion and skew
-----------------------

Insertion is the latest arrival at any register or SRAM clock pin of the
routed flat design at the slow corner, measured from ``u_pll/CLK_OUT`` with
the 5% late derate. Skew is taken over the same pins at the slow corner with
the sign-off derates (0.95 early, 1.05 late) and the common path's pessimism
removed, that is the largest late arrival at one pin less the earliest early
arrival at another, below the point where their paths part. The nominal
spread of the arrivals is given beside it. Both figures come from the
project's own script on the flat design. The insertion budget is given
below.

========================================================== ========
Segment                                                    Budget
========================================================== ========
``u_pll/CLK_OUT`` to the channel cross, about 1.3 mm       1.2 ns
cross to a partition ``clk`` pin, about 0.6 mm             0.6 ns
partition ``clk`` pin to its registers and SRAMs           2.4 ns
total                                                      4.2 ns
left against the limit of 5.1 ns                           0.9 ns
========================================================== ========

The nominal spread is planned within the shares below, and the derated
skew, which adds the OCV of the unshared tree, must stay within 0.6 ns.

========================================================== ========
Spread                                                     Budget
========================================================== ========
registers and SRAMs inside one partition                   0.30 ns
the four partition ``clk`` pins                            0.15 ns
the top's own sinks against the partitions' sinks          0.15 ns
flat and derated, over every register and SRAM clock pin   0.60 ns
========================================================== ========

The H arms and the partition trees (3.0 ns) are not shared between
partitions, so OCV adds up to ``2 x 5% x 3.0 = 0.3`` ns on paths between a
partition and the top. These are the ``bc_*`` and ``res_*`` paths, which are
registered on both sides and keep several ns of margin.

12.3 Reference clock
--------------------

``ref_clk`` enters on the south edge. One branch of ``clk_ref`` beside the PLL
drives REF_CLK and the PLL control registers, so that their 1.5 ns setup and
0.8 ns hold are met against a small, known skew. The hold exceeds a
flip-flop's clock-to-output delay, so the five paths to EN and TRIM get delay
cells. A second branch drives the register port and register file in the
north band. In ``shift`` the same tree shifts the ref-domain chain at 40 ns.

13 Test
=======

Every scanned flip-flop is an ``sdfrbpq``. Each partition has four chains,
stitched by the flow on ``scan_in[3:0]`` and ``scan_out[3:0]``. The top has
nine chains on ``scan_in[8:0]`` and ``scan_out[8:0]``. Chains 0 to 7 are in
the main domain, and each joins two partition chains and some top registers,
so every partition chain is used once. Chain 8 holds the ref-domain registers.
No chain crosses a domain.

With ``F_p`` flip-flops in a partition and ``F_t`` in the top's main domain, a
main-domain chain holds ``F_p / 2 + F_t / 8``. The plan of about 1,000
assumed 1,600 flip-flops in each. The synthesized partition has 1,937 (four
chains of 482 to 485) and the top's main domain 2,367, and the stitched
chains hold 1,263 to 1,266.

The chain lengths are set by the nine scan port pairs. The top and its
partitions hold 10,366 scan flip-flops. Chain 8 takes the 251 of the ref
domain, and the other ``4 x 1,937 + 2,367 = 10,115`` share chains 0 to 7,
so the longest main-domain chain holds at least ``10,115 / 8``, rounded up
to 1,265. Rebalancing cannot go below that, and shorter chains would need
more port pairs than the pin list holds. The limit of 1,300 flip-flops on a
top chain is the design's own choice above that floor. It leaves 34 over
the longest stitched chain for registers that a later change may add. The
partition's limit of 1,100 is 10% over the plan's 1,000. The floorplan
check and the scan flush hold every top chain and every partition chain to
these limits.

A pattern shifts for as many cycles as the longest chain holds, at 40 ns on
both shift clocks. The stitched chains take ``1,266 x 40 ns = 50.6`` us for
each pattern, and a chain at the limit would take 52.0 us. Chain 8 shifts at
the same time in ``251 x 40 ns = 10.0`` us.

In ``shift``, ``rst_n`` must be held high, because ``test_mode`` drives every
main-domain and partition reset pin from it.

14 Sizes
========

The planned sizes are given below. Cell counts are taken after ABC's buffers
are removed and compared with the estimates. The synthesis ceilings in the
sign-off limits are twice the estimates, because synthesis settings alone move
the count by half.

=================== ================== =============== ====================
Level               Cells (estimate)   Ceiling         Macros
=================== ================== =============== ====================
``npd_corr``        17,000             34,000          4 SRAMs
``npd_top``, own    10,000             20,000          2 SRAMs and the PLL
unique logic        27,000
all                 78,000                             18 SRAMs
=================== ================== =============== ====================

The total is ``4 x 17,000 + 10,000 = 78,000`` cells and ``4 x 4 + 2 = 18``
SRAMs. ``LANES`` is 2 as planned. Trial synthesis may set it to 1, in which
case the same four SRAMs serve one lane of 12 starts (960 words in two SRAMs
of each grid) and a repetition takes ``2 x (48 x 80 + 960) = 9,600`` cycles
plus fill. The limit of 5,000 cycles holds at ``LANES`` = 2 and would be
restated at 10,000 before RTL freeze if trial synthesis set ``LANES`` = 1.
