.. ============================================================================
.. specification.rst : Ingalls-NPD preamble detector specification
.. ============================================================================

==========================================
Ingalls-NPD preamble detector specification
==========================================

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

    n(k, 4t + i) = (k + off(t) + d(i)) mod 12, adjusted as below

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
``off(t) = (off(t-1) + 6 + f(t)) mod 12`` for ``t >= 1``, with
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

3.7 Detection and report
------------------------

A start subcarrier is detected when its peak is not zero and

::

    1280 * peak >= THRESHOLD * noise

``THRESHOLD`` is unsigned 16 bits with four fraction bits, so the rule reads
peak / mean >= THRESHOLD / 16 with the mean taken over the 80 hypotheses. The
nonzero rule keeps a silent or very weak window from reporting every start.

A detection becomes a 48-bit report:

========= ================= ============================================
Bits      Field             Value
========= ================= ============================================
47:40     ``seq``           window number, modulo 256, 0 after a main-domain reset
39:34     ``start``         absolute start subcarrier, 0 to 47
33:27     ``hyp``           hypothesis ``h`` of the peak, 0 to 79
26:0      ``peak``          peak bits 31:5
========= ================= ============================================

Reports of one window may leave in any order. Reports of a later window never
leave before those of an earlier one.

4 Schedule
==========

4.1 Tone buffer
---------------

The tone buffer has two banks, one single-port SRAM each. Tones are written
into the fill bank. A bank records the repetition index ``t`` and whether the
repetition opens a window. The input counts ``t`` from 0 at a tone with
``tone_first`` and ``tone_window`` both high, and adds one at every other
``tone_first``. When the 384th tone is written the bank is full. When a bank is
full and the other bank is free, the banks swap, the full bank is handed to the
sequencer and the other bank becomes the fill bank. While both banks are full
(one processing, one waiting) the input drops every tone, counts it in
``DROP_TONES`` and waits for the next ``tone_first``. A ``tone_first`` before
the 384th tone discards the partial repetition, counts a framing error and
starts the repetition afresh. Tones before the first ``tone_first`` after a
reset are ignored and not counted.

4.2 Windows
-----------

A window opens when a bank with ``t = 0`` that opens a window reaches the
sequencer. The sequencer then takes the configuration (Section 7.3) and
processes banks ``t = 0`` to ``R-1``. A bank whose ``t`` is not the expected
next index, or a bank with ``t = 0`` that opens a window while a window is
open, closes the open window without reports and counts it in
``LOST_WINDOWS``. A bank that belongs to no open window is freed without
processing. A window whose input lost a repetition (a dropped or discarded
repetition) is closed in the same way when its next bank arrives.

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

4.4 Latency
-----------

The path from a buffer read to the first grid write is given below, in
``clk_main`` edges.

====== ============================================================ ============================
Edge   Event                                                        Requirement
====== ============================================================ ============================
0      buffer address latched by the SRAM
1      tone data registered beside the buffer
2      broadcast register (channel mouth for SW, SE; cross for NW, NE)
3      partition input register ``bc_*``                            within 4 edges of the read
4..7   phase, sine table, products, derotated sample, grid read
<= 11  first hypothesis written into the coherent grid              within 8 edges of edge 3
====== ============================================================ ============================

The coherent read-modify-write reads the word on port B, registers the read
data with no logic between the pin and the register, adds the sample with
saturation and writes the sum on port A in the next cycle. A word is touched
once in each 80-cycle pass, so no forwarding is built. An assertion in the RTL
checks that no word is read while its write is pending.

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

A repetition of both antennas takes 4,800 cycles plus pipeline fill. The
figure ``repetition_cycles`` is the largest number of ``clk_main`` cycles, over
a run's windows, from the last tone of a window's final repetition on
``tone_*`` to that window's last report accepted on ``rpt_*``, with
``rpt_ready`` high and a preamble on the last start subcarrier processed. The
limit is 5,000.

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
releases two cycles after the request falls. ``clk_main`` must run meanwhile,
so the host sets ``SOFT_RESET`` and waits for ``STATUS.MAIN_RESET`` before it
clears ``PLL_CONTROL.ENABLE``.

A main-domain reset alone does the following.

* ``rpt_valid`` is low and ``tone_*`` is ignored until the reset has ended.
* The tone buffer, sequencer, partitions, collector and report queue return to
  their reset state. An open window is abandoned and not counted.
* The counters ``DROP_TONES``, ``FRAMING_ERRORS``, ``LOST_WINDOWS`` and
  ``DROP_REPORTS`` and the window number clear.
* The register port and register file keep working. ``STATUS.MAIN_RESET`` reads
  1, the status shadows keep their last values, and ``STATUS.RESET_SEEN`` is
  set and stays set until the host writes 1 to it.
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
shifts on ``ref_clk``, which the tester drives at 25 to 30.72 MHz in this mode.

7 Register file
===============

7.1 Port
--------

The register port is a four-phase handshake on ``clk_ref``: ``reg_req`` rises
with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, ``reg_ack`` rises with
``reg_rdata`` valid, ``reg_req`` falls, ``reg_ack`` falls. Details are in the
interface description.

7.2 Map
-------

The registers are listed in the interface description. The whole register file
is in the ref domain, so every access is served there.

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

9.2 Top
-------

``npd_top`` is a 1.3:1 rectangle of about 3,200 x 2,460 um. The partitions lie
in a 2x2 array, NW R0, NE MY, SW MX and SE R180, so every pin edge faces the
central vertical channel, 100 um wide. The horizontal channel is at most
100 um wide. A south band of about 300 um holds the tone buffer west of the
channel mouth and the PLL east of it, with a 30 um keep-out around the PLL
that holds no cells and no wires. A north band of about 100 um holds the report
queue and the register port.

10 Power
========

The partition grid has Metal1 rails, horizontal Metal5 straps across the SRAMs'
Metal4 supply pins and vertical TopMetal1 straps, which are its supply pins. The
top grid has Metal1 rails, vertical TopMetal1 straps in its own areas and
horizontal TopMetal2 straps over the whole die. The 3% static drop per rail is
shared as 2.0% for the partition and 1.0% for the top. AVDD and AVSS run as
dedicated straps from ``avdd`` and ``avss`` to the PLL's south pins, sized for
the technology LEF's DC current density and at most 12 mV of drop on the pair
at 3 mA.
