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

The supply pins ``avdd`` and ``avss`` (south edge) feed only the PLL.

2 Tone input
============

A tone is taken at a ``clk_main`` edge where ``tone_valid`` is 1. There is no
back-pressure. ``tone_first`` and ``tone_window`` are read only with
``tone_valid``. The input ignores every tone while the main domain is in reset.

3 Report output
===============

A report is transferred at a ``clk_main`` edge where ``rpt_valid`` and
``rpt_ready`` are both 1. ``rpt_data`` holds while ``rpt_valid`` is 1 and
``rpt_ready`` is 0. ``rpt_ready`` acts in the cycle it is sampled, so with
``rpt_ready`` held high a report leaves in every cycle that one is queued, and
none is delivered twice. ``rpt_valid`` is 0 while the main domain is in reset.
The queue holds 16 reports. A report that finds it full is dropped and counted
in ``DROP_REPORTS``.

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
0x03    PLL_CONTROL     0       RW      1           ENABLE, drives PLL EN
0x03    PLL_CONTROL     7:4     RW      8           TRIM, drives PLL TRIM[3:0]
0x04    REPETITIONS     6:0     RW      0           repetitions per window minus 1, staged
0x05    SHIFTS          1:0     RW      3           DSHIFT, staged
0x05    SHIFTS          11:8    RW      0           PSHIFT, staged
0x06    CELL_ID         8:0     RW      0           cell identity for the hop, staged
0x07    THRESHOLD       15:0    RW      0x0080      detection threshold, 4 fraction bits, staged
0x08    COMMIT          0       WO      --          write 1: staged set to committed set
0x10    DROP_TONES      15:0    RO      0           tones dropped with both banks full, shadow
0x11    FRAMING_ERRORS  15:0    RO      0           partial repetitions discarded, shadow
0x12    LOST_WINDOWS    15:0    RO      0           windows closed without reports, shadow
0x13    DROP_REPORTS    15:0    RO      0           reports dropped with the queue full, shadow
0x14    WINDOWS_DONE    15:0    RO      0           windows completed, shadow
======= =============== ======= ======= =========== =============================================
