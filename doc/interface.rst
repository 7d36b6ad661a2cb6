.. ============================================================================
.. interface.rst : Ingalls-NPD ports and registers
.. ============================================================================

============================
Ingalls-NPD interface
============================

1 Ports
=======

The top ports of ``npd_top`` are listed below by edge.

=============== ===== ====== =========== ==========================================================
Port            Dir   Width  Clock       Function
=============== ===== ====== =========== ==========================================================
``tone_valid``  in    1      clk_main    a tone is on ``tone_data`` (west)
``tone_first``  in    1      clk_main    first tone of a repetition (west)
``tone_window`` in    1      clk_main    with ``tone_first``: first repetition of an occasion (west)
``tone_data``   in    32     clk_main    I in 31:16, Q in 15:0 (west)
``fe_clk``      out   1      clk_main    main clock for the front end (west)
``rpt_valid``   out   1      clk_main    a report is on ``rpt_data`` (north)
``rpt_data``    out   48     clk_main    report (north)
``rpt_ready``   in    1      clk_main    the controller takes the report (north)
``ctl_clk``     out   1      clk_main    main clock for the controller (north)
``reg_req``     in    1      clk_ref     register request (north)
``reg_we``      in    1      clk_ref     1 for a write (north)
``reg_addr``    in    8      clk_ref     register address (north)
``reg_wdata``   in    16     clk_ref     write data (north)
``reg_ack``     out   1      clk_ref     register acknowledge (north)
``reg_rdata``   out   16     clk_ref     read data, valid while ``reg_ack`` is high (north)
``ref_clk``     in    1      --          30.72 MHz reference (south)
``test_clk``    in    1      --          25 MHz test clock (south)
``rst_n``       in    1      async       chip reset, active low (south)
``test_mode``   in    1      static      1 in shift mode (east)
``scan_en``     in    1      static      1 in shift mode (east)
``scan_in``     in    9      clk_test    chains 0 to 7 main domain, chain 8 ref domain (east)
``scan_out``    out   9      clk_test    as ``scan_in`` (east)
=============== ===== ====== =========== ==========================================================

The supply pins ``avdd`` and ``avss`` (south edge) feed only the PLL. Chain 8
of ``scan_in`` and ``scan_out`` shifts on ``clk_ref`` (port ``ref_clk``), not
on ``clk_test``.

``fe_clk`` and ``ctl_clk`` carry ``clk_main`` from the block's clock tree, with
their edges at the pins balanced to the mean arrival at the block's
main-domain registers within 0.20 ns, early or late, at every corner. The
front end launches ``tone_*`` on ``fe_clk`` and the controller launches
``rpt_ready`` and takes ``rpt_valid`` and ``rpt_data`` on ``ctl_clk``. Both
clocks stop low while the PLL is disabled, and both carry ``test_clk`` in
shift mode.

The block's constraints count the port timing below from the mean arrival
and widen each window by that 0.20 ns, so that it holds at the pins of
``fe_clk`` and ``ctl_clk`` wherever they lie within it. A tone may then
change at the ``fe_clk`` edge itself, and a report is valid 3.738 ns after the
``ctl_clk`` edge, as the table states.

The forwarded clocks of release run R37 are given below for each corner, in
ns from ``u_pll/CLK_OUT``, without derate. The mean is taken over every
``clk_main`` clock pin of the flat design (10,267 flops and 34 SRAM clock
pins), with the partitions' registers included. Sign-off times the top with the
partitions as abstracts and takes its mean over the top's own registers, so its
offsets for the same ports can differ from these.

=========== ========== =========== ============= ================ =================
Corner      ``fe_clk`` ``ctl_clk`` Register mean ``fe_clk`` from  ``ctl_clk`` from
                                                 the mean         the mean
=========== ========== =========== ============= ================ =================
slow        2.910      2.868       2.840         +0.070           +0.028
typical     1.809      1.808       1.812         -0.003           -0.004
fast        1.222      1.237       1.242         -0.020           -0.005
=========== ========== =========== ============= ================ =================

With a 5% late derate on the tree the offsets move by at most 3 ps. The port
timing below is also met at the pins themselves, timed from ``fe_clk`` and
``ctl_clk`` on the flat design with 5% derates and 0.245 ns setup and 0.050 ns
hold uncertainty. The slack of each relation in release run R37 is given
below in ns.

=================================================== ======= =======
Relation at the pins                                Slow    Fast
=================================================== ======= =======
``tone_*`` setup, from ``fe_clk``                   2.228   3.679
``tone_*`` hold, from ``fe_clk``                    0.949   0.316
``rpt_valid``, ``rpt_data`` setup, to ``ctl_clk``   1.438   2.757
``rpt_valid``, ``rpt_data`` hold, to ``ctl_clk``    0.683   0.221
``rpt_ready`` setup, from ``ctl_clk``               0.476   2.276
``rpt_ready`` hold, from ``ctl_clk``                1.043   0.387
=================================================== ======= =======

The port timing at the pins is given below in ns, counted from the rising
edge of the reference. For ``reg_*`` the reference is ``clk_ref`` at the
block's registers. An input must be valid from the stated time until the next
edge, and an output is valid from the stated time until the next edge.

================================================================= =========== ======== =========
Ports                                                             Reference   Inputs   Outputs
================================================================= =========== ======== =========
``tone_valid``, ``tone_first``, ``tone_window``, ``tone_data``    ``fe_clk``  3.3
``rpt_valid``, ``rpt_data``                                       ``ctl_clk``          3.738
``rpt_ready``                                                     ``ctl_clk`` 4.4
``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``              ``clk_ref`` 16.0
``reg_ack``, ``reg_rdata``                                        ``clk_ref``          16.552
================================================================= =========== ======== =========

2 Tone input
============

A tone is taken at a ``clk_main`` edge where ``tone_valid`` is 1. There is no
back-pressure. ``tone_first`` and ``tone_window`` are read only with
``tone_valid``. The input ignores every tone while the main domain is in reset.

A repetition is 384 tones in the order of the Ingalls-NPD preamble detector
specification, Section 3.1. Its first tone carries ``tone_first``, and
``tone_window`` is 1 on that tone when the repetition is the first of an
occasion. ``tone_window`` is ignored on a tone without ``tone_first``. Tones
may arrive on consecutive edges or with gaps of any length. The 384th tone
fills the bank, and the next repetition's first tone may follow on the very
next edge.

The repetition index ``t`` is 0 for a repetition marked with ``tone_window``
and one higher for every other ``tone_first``, whether its repetition is
stored, dropped or cut short. The cases that depart from a clean repetition
are handled as below.

============================================================ ==================================================================
Case                                                         Outcome
============================================================ ==================================================================
tone before the first ``tone_first`` after a reset           ignored, not counted
tone without ``tone_first`` after the 384th                  ignored and not counted while a bank is free, dropped and
                                                             counted while both are full, until the next ``tone_first``
``tone_first`` before the 384th tone of a stored repetition  partial repetition discarded, ``FRAMING_ERRORS`` + 1, the tone
                                                             starts the next repetition at the start of the bank
repetition starting while both banks are full                every tone dropped and counted in ``DROP_TONES`` until a
                                                             ``tone_first`` finds a free bank, no framing error
============================================================ ==================================================================

A tone without ``tone_first`` after the 384th that meets both banks full
starts the drop, and from then on every tone is dropped and counted until the
next ``tone_first``, even if a bank is freed in the meantime. Such tones are
not a repetition. They leave ``t`` and the window that is being formed as
they are, so the window still completes and reports.

A repetition that starts at least 5,000 ``clk_main`` cycles after the previous
one is never dropped. Windows are formed from the stored banks as given in the
specification, Section 4.2. A window that loses a repetition gives no reports,
and ``LOST_WINDOWS`` counts it when the next bank reaches the sequencer.

3 Report output
===============

A report is transferred at a ``clk_main`` edge where ``rpt_valid`` and
``rpt_ready`` are both 1. ``rpt_data`` holds while ``rpt_valid`` is 1 and
``rpt_ready`` is 0. ``rpt_ready`` acts in the cycle it is sampled, so with
``rpt_ready`` held high a report leaves in every cycle that one is queued, and
none is delivered twice. ``rpt_valid`` is 0 while the main domain is in reset.
The queue holds 16 reports. A report that finds it full is dropped and counted
in ``DROP_REPORTS``.

The report format and the order of reports are given in the specification,
Section 3.7. Once
``rpt_valid`` is 1 it stays 1 until the report is transferred. The only
exception is a reset (Section 6). ``rpt_ready`` may be high or low while
``rpt_valid`` is 0, and it then has no effect.

The 16 reports include the one presented on ``rpt_data``, so with
``rpt_ready`` held low the 17th report is dropped. Every detection is either transferred once or counted once in
``DROP_REPORTS`` (until the counter saturates).

4 Register port
===============

An access is one four-phase handshake on ``clk_ref``:

1. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
   stable.
2. The block performs the access and raises ``reg_ack``, with ``reg_rdata``
   valid for a read (0 for a write).
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack``. The host may start the next access once it
   sees ``reg_ack`` low.

The inputs are registered at their pins, so ``reg_ack`` rises on the second
``clk_ref`` edge after the one that samples ``reg_req`` high at the earliest.
While ``rst_n`` is low, ``reg_ack`` is 0 and ``reg_req`` is ignored.

``reg_ack`` rises on the fourth edge after the one that samples ``reg_req``
high at the latest, and falls on the fourth edge after the one that samples
``reg_req`` low at the latest. The timing does not depend on the main
domain, which may be running, in reset or without a clock. The host holds
``reg_we``, ``reg_addr`` and ``reg_wdata`` stable and ``reg_req`` high until
``reg_ack`` rises, and reads ``reg_rdata`` only while ``reg_ack`` is high.
Every address is acknowledged, including those that are not listed.

A write takes effect in the register file on the edge on which ``reg_ack``
rises. Its effects in the main domain follow through the synchronizers of
both domains, so the host polls ``STATUS`` to see them.

5 Registers
===========

The registers are listed below. Addresses not listed read 0 and ignore writes.
Read-only fields ignore writes.

======= =============== ======= ======= =========== =============================================
Address Name            Bits    Access  Reset       Function
======= =============== ======= ======= =========== =============================================
0x00    ID              15:0    RO      0x4E50      block identity
0x01    CONTROL         0       RW      0           SOFT_RESET: main domain held in reset while 1
0x02    STATUS          0       RO      --          MAIN_RESET: main domain in reset
0x02    STATUS          1       RO      --          PLL_LOCK, synchronized
0x02    STATUS          2       W1C     1           RESET_SEEN: set while MAIN_RESET is 1
0x02    STATUS          3       RO      0           WINDOW_OPEN, shadow
0x03    PLL_CONTROL     0       RW      1           ENABLE, drives PLL EN, interlocked (below)
0x03    PLL_CONTROL     7:4     RW      8           TRIM, drives PLL TRIM[3:0]
0x04    REPETITIONS     6:0     RW      0           repetitions per window minus 1, staged
0x05    SHIFTS          1:0     RW      3           DSHIFT, staged
0x05    SHIFTS          11:8    RW      0           PSHIFT, staged
0x06    CELL_ID         8:0     RW      0           cell identity for the hop, staged
0x07    THRESHOLD       15:0    RW      0x0030      detection threshold, 4 fraction bits, staged
0x08    COMMIT          0       WO      --          write 1: staged set to committed set
0x09    REVISION        15:0    RO      0x0002      design revision
0x10    DROP_TONES      15:0    RO      0           tones dropped with both banks full, shadow
0x11    FRAMING_ERRORS  15:0    RO      0           partial repetitions discarded, shadow
0x12    LOST_WINDOWS    15:0    RO      0           windows closed without reports, shadow
0x13    DROP_REPORTS    15:0    RO      0           reports dropped with the queue full, shadow
0x14    WINDOWS_DONE    15:0    RO      0           windows completed, shadow
======= =============== ======= ======= =========== =============================================

Bits outside the listed fields read 0 and ignore writes. The fields behave as
follows.

* A staged field reads back the staged value. The committed set cannot be
  read. Both sets reset to the values in the table, so the block runs with
  them without a ``COMMIT``.
* ``COMMIT`` reads 0, and writing 0 to it has no effect.
* ``MAIN_RESET`` is the main-domain reset synchronized into ``clk_ref``. It
  reads 0 only once the main domain has left reset, and it reads 1 after a
  chip reset until the main domain leaves reset. A reset requested by
  ``SOFT_RESET`` or by a loss of lock lasts at least 12 ``clk_main`` cycles
  (specification, Section 6.2), so ``MAIN_RESET`` reads 1 for at least two
  consecutive ``clk_ref`` cycles in every such reset.
* ``RESET_SEEN`` is set by every main-domain reset, including the one that
  follows a chip reset, and writing 1 clears it while ``MAIN_RESET`` is 0. It
  shows a reset that the host did not read while ``MAIN_RESET`` was 1.
* ``WINDOW_OPEN`` is 1 while the sequencer has an open window.
* A write to ``PLL_CONTROL`` with ``ENABLE`` at 0 clears ``ENABLE`` only if
  ``MAIN_RESET`` is 1 on the edge on which the write takes effect. Otherwise
  ``ENABLE`` keeps its value. ``TRIM`` is written in both cases, and a write
  with ``ENABLE`` at 1 always takes effect. The host reads ``PLL_CONTROL``
  back to see whether a disable was taken.
* ``REVISION`` gives the design revision. It reads 0x0002 in release 1.3 and
  0x0001 in release 1.2. Release 1.1 does not decode 0x09, which reads 0
  there.
* ``WINDOWS_DONE`` counts windows that reached their last fold, with or
  without detections.
* The counters saturate at 65,535 and clear on every main-domain reset.

The shadows (``WINDOW_OPEN`` and the counters at 0x10 to 0x14) follow the main
domain within 32 ``clk_ref`` cycles while it runs. During a main-domain reset
they hold values from before the reset. A copy that is in flight when the
reset asserts still completes, so the shadows can change once during the
reset, to the values of that copy. All shadows are loaded from one copy in one
``clk_ref`` cycle, so a read returns either the old or the new value, never a
mix of two copies.

``MAIN_RESET`` passes through a two-flop synchronizer into ``clk_ref``. Its
lag behind the main-domain reset is bounded as follows, in ``clk_ref`` edges.

* ``MAIN_RESET`` rises only after the main-domain reset has asserted, so a 1
  seen while a reset asserts means that the main domain is in reset.
* After a write of ``SOFT_RESET`` = 1 while ``clk_main`` runs, every access
  that takes effect from the fourth edge on sees ``MAIN_RESET`` at 1 for as
  long as ``SOFT_RESET`` stays 1. Two accesses take effect at least five
  edges apart, so the first access after that write already sees 1.
* After the main-domain reset releases, ``MAIN_RESET`` can still read 1 on
  the next three edges.
* While ``clk_main`` is stopped, ``MAIN_RESET`` changes only to catch up
  with the last ``clk_main`` edge, within three edges, and to 1 on a chip
  reset.

To stop the PLL, the host sets ``SOFT_RESET``, reads ``MAIN_RESET`` as 1 and
then clears ``ENABLE``. The main-domain reset cannot release while
``SOFT_RESET`` is 1, so a disable made this way always finds the main domain
in reset. A disable that meets the end of a reset caused by LOCK alone can
find it running (Section 7).

Release 1.1 has no interlock. A write of ``ENABLE`` = 0 takes effect there
whatever ``MAIN_RESET`` reads, so a disable while the main domain runs stops
``clk_main`` with the main domain out of reset.

6 Resets at the ports
=====================

6.1 Chip reset
--------------

While ``rst_n`` is low no port accepts anything. ``tone_*`` and ``rpt_ready``
are ignored, ``reg_req`` is ignored, and ``rpt_valid`` and ``reg_ack`` are 0.
Both fall asynchronously when ``rst_n`` falls, so a report or an access in
progress is abandoned. The PLL control returns to ``ENABLE`` = 1 and
``TRIM`` = 8, and ``fe_clk`` and ``ctl_clk`` keep running while the PLL runs.

The register port takes requests again from the third or fourth ``clk_ref``
edge after ``rst_n`` rises. A request that is already high then, or that rises
at any later edge, is served. The main domain leaves reset once ``rst_n`` is
high and PLL LOCK is high, as in the specification, Section 6.2, and
``STATUS.MAIN_RESET`` then reads 0.

6.2 Main-domain reset alone
---------------------------

A soft reset (``CONTROL.SOFT_RESET``) or a low PLL LOCK resets the main domain
alone, in the sequence of the specification, Section 6.2. LOCK is sampled by a
two-flop synchronizer on ``clk_main``. A LOCK dip of two ``clk_main`` periods
(16.3 ns) or longer always gives a main-domain reset, and a shorter one may or
may not. Every main-domain reset sets ``RESET_SEEN``. The ports then behave as
below.

=========================== ======================================================================
Port                        During a main-domain reset
=========================== ======================================================================
``tone_*``                  ignored from one cycle after the synchronized request rises until
                            the reset has ended, and until the next ``tone_first`` after it
``rpt_valid``               cleared one cycle after the synchronized request rises, then held 0
``rpt_data``                not defined while ``rpt_valid`` is 0
``rpt_ready``               ignored
``fe_clk``, ``ctl_clk``     running as long as the PLL output runs
``reg_*``                   working, with the register file kept and ``STATUS.MAIN_RESET`` at 1
=========================== ======================================================================

The reports in the queue and on ``rpt_data`` that have not been transferred
when ``rpt_valid`` is cleared are discarded and not counted. A repetition that
is being received is discarded and not counted.

From the first ``clk_main`` edge after the reset has released, tones are taken
by the rules of Section 2, so a ``tone_first`` on that edge opens a
repetition. Every tone that arrives after ``STATUS.MAIN_RESET`` has been read
as 0 is taken by these rules.

7 Requests that meet
====================

The outcomes where two requests meet on one register or resource are given
below. Where the outcome is free, a testbench must accept either.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A write and a read of one register
     - The handshake serializes them, because each access completes before the
       next starts. A read after a write returns the written value, and a
       staged field returns its staged value.
   * - A read of ``STATUS`` or a shadow while the main domain changes it
     - The old or the new value, never a mix. Which one is free.
   * - Writing 1 to ``RESET_SEEN`` while ``MAIN_RESET`` is 1
     - ``RESET_SEEN`` stays 1.
   * - The 384th tone and a ``tone_first`` on the next edge
     - The banks swap at the 384th tone. If the other bank was free the new
       tone is stored as the first tone of the next repetition. If it was
       not, the new repetition is dropped and counted.
   * - A ``tone_first`` in place of the 384th tone
     - A framing error. The 383 tones are discarded and the new tone starts
       the next repetition.
   * - A repetition marked with ``tone_window`` while a window is open
     - When the marked bank reaches the sequencer, the open window is closed
       without reports and counted in ``LOST_WINDOWS``, unless it has already
       received all its banks. The marked bank then opens a new window.
   * - A report when the queue is full and ``rpt_ready`` is low
     - The new report is dropped and ``DROP_REPORTS`` counts it. The queued
       reports are kept.
   * - A report at the edge where a transfer frees a place in a full queue
     - The new report is either queued or dropped and counted. Which one is
       free.
   * - ``rst_n`` falls during a register access
     - ``reg_ack`` falls at once and the access is abandoned. Whether a write
       took effect makes no difference to the registers, which all return to
       their reset values. A write to ``PLL_CONTROL`` that took effect may
       have reached the PLL, so LOCK can be low after the reset and the main
       domain then stays in reset until it rises.
   * - A main-domain reset during a register access
     - The access completes normally, including the write that sets
       ``SOFT_RESET``.
   * - A configuration write during a window
     - The staged set changes. The window keeps its committed set.
   * - ``COMMIT`` during a window
     - Takes effect at the next window start, or after the next main-domain
       reset if that comes first.
   * - ``COMMIT`` while the main domain copies the committed set
     - The copy takes one whole set, the old or the new one. Which one is
       free. The next copy takes the new set. A ``COMMIT`` acknowledged
       before the first tone of a window's opening repetition is always used
       by that window.
   * - A soft reset while a report is on ``rpt_data`` with ``rpt_ready`` high
     - The report is transferred whole at an edge where ``rpt_valid`` and
       ``rpt_ready`` are both 1, at the latest on the edge where ``rpt_valid``
       is cleared, or it is not transferred at all. ``rpt_valid`` falls only
       at a ``clk_main`` edge, and ``rpt_data`` holds until then.
   * - ``SOFT_RESET`` set while LOCK is low, or LOCK lost during a soft reset
     - One main-domain reset, which ends when ``SOFT_RESET`` is 0 and LOCK is
       high.
   * - A write of ``ENABLE`` = 0 while the main domain runs and
       ``MAIN_RESET`` reads 0
     - Ignored, and ``ENABLE`` stays 1. ``TRIM`` is written. With the same
       ``TRIM`` nothing else changes. A new ``TRIM`` drops LOCK for the lock
       time, so the main domain goes through one reset, as for any loss of
       lock.
   * - A write of ``ENABLE`` = 0 while a soft reset or a loss of lock asserts
     - Taken if ``MAIN_RESET`` already reads 1 on its edge, and ignored
       otherwise. Which one is free. If it is taken, the main domain is
       already in reset.
   * - A write of ``ENABLE`` = 0 after ``SOFT_RESET`` = 1, with
       ``MAIN_RESET`` read as 1
     - Taken. ``fe_clk`` and ``ctl_clk`` stop low, LOCK falls and
       ``MAIN_RESET`` stays 1. After a write of ``ENABLE`` = 1, LOCK rises
       after the lock time and the main domain stays in reset until
       ``SOFT_RESET`` is 0.
   * - A write of ``ENABLE`` = 0 during a loss of lock, with ``MAIN_RESET``
       at 1
     - Taken, with the main domain in reset. ``fe_clk`` and ``ctl_clk`` stop
       low and ``MAIN_RESET`` stays 1. After a write of ``ENABLE`` = 1 the
       main domain leaves reset by itself once LOCK is high. If LOCK had
       already risen and the write takes effect in the last two ``clk_main``
       cycles of the reset, the main domain instead leaves reset on the
       restart for up to four ``clk_main`` cycles, in which a tone can be
       taken, until the low LOCK of the restart resets it again.
   * - A write of ``ENABLE`` = 0 within three ``clk_ref`` edges after the
       reset of a loss of lock releases, while ``MAIN_RESET`` still reads 1
     - Taken, with the main domain out of reset. ``clk_main`` stops and the
       main domain keeps whatever state it had, with ``rpt_valid`` and
       ``rpt_data`` held. ``STATUS`` then reads 0 for ``MAIN_RESET`` and
       ``PLL_LOCK``. After a write of ``ENABLE`` = 1 the main domain runs for
       a few cycles until the low LOCK of the restart reaches it, is then
       reset, and leaves reset once LOCK is high. The host avoids this case
       by setting ``SOFT_RESET`` before it stops the PLL.
   * - ``SOFT_RESET`` cleared while the PLL is disabled
     - The main domain stays in reset and ``MAIN_RESET`` stays 1. After a
       write of ``ENABLE`` = 1 it leaves reset once LOCK is high.
   * - ``rst_n`` falls during a write of ``ENABLE`` = 0, or while the PLL is
       disabled
     - ``ENABLE`` returns to 1 and ``TRIM`` to 8 at once, so
       ``PLL_CONTROL`` reads 0x0081 and the PLL restarts while ``rst_n`` is
       low. The main domain leaves reset once ``rst_n`` is high and LOCK is
       high.
   * - A write to ``REVISION``
     - Ignored. No register changes.

8 Partition ports
=================

The ports of ``npd_corr`` are listed below. All are on the edge that faces the
central channel.

=============== ===== ====== ======================================================
Port            Dir   Width  Function
=============== ===== ====== ======================================================
``clk``         in    1      ``clk_main`` from the H of the top's tree
``rst_n``       in    1      main-domain reset from the top's register stage
``bc_valid``    in    1      a broadcast word for this partition
``bc_data``     in    49     broadcast word (specification, Section 5)
``res_valid``   out   1      high for the four beats of a result
``res_data``    out   21     result beat, bits 83:63 of the result first
``scan_en``     in    1      shift enable
``scan_in``     in    4      chain inputs
``scan_out``    out   4      chain outputs
=============== ===== ====== ======================================================

``bc_valid`` is high for one cycle per word. Partition ``p`` receives the word
of lane 0 on cycle ``p`` and the word of lane 1 on cycle ``p + 4`` of each
slot. A result leaves in four consecutive beats with ``res_valid`` high, and
the partition sends at most two results in 80 cycles. ``bc_*`` and ``res_*``
are registered at the partition's pins. In RTL ``scan_out`` is tied to 0 and
``scan_in`` is unread, because the flow stitches the chains.
