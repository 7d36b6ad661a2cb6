.. ============================================================================
.. r35_release_run.rst : clean make signoff of commit 91da06d, stopped
.. ============================================================================

==========================================
R35 Release run of commit 91da06d, stopped
==========================================

``make signoff NUM_THREADS=12`` was run on a clean clone of commit 91da06d,
with the lock beside it and an empty build folder, followed by ``make
handoff RUN=R35``. ``make signoff`` ended with status 0 after 66 minutes.
The hand-off was stopped in its view check, because the development build
had meanwhile shown that its chip-level constraint check fails on this
layout.

Verdicts
========

::

    SIGNOFF PASS npd_corr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS npd_top: 31 passed; not applicable: frozen, rebuilt, faults
    CLOCK INSERTION PASS: slow: insertion 3.156 ns at late derate 1.05 (limit 5.1), clk_main skew
        0.578 ns derated with common path removed (limit 0.6), nominal spread 0.318 ns, ...
    CASES PASS: 21 of 21 cases showed their expected outcome

Both GDS carry the SHA-256 sums of the development build's run R34
(``npd_corr`` 17f70b3c..., ``npd_top`` 3e3cc461...), so R34's figures are
those of this layout. Every own check passed.

Hand-off
========

``make handoff RUN=R34`` on the development build, from the same layout,
ended in the chip-level constraint check:

::

    fast rpt_data[0]    fall output_min npd_ctl_clk slack  -0.011 window   0.164 flat   0.1826 pessimism   0.0186 NEGATIVE
    CHIP CONSTRAINTS FAIL: fast fail 48 faults: rpt_data[47] output_min fall slack -0.011 ns; ...

The chip-level constraints give each output bus the earliest change of
any of its bits. ``rpt_data`` changed 0.164 ns after ``ctl_clk`` at the
fast corner, against 0.230 ns in release 1.1, and the check's capture
register behind one clock buffer needs 0.175 ns. Sign-off's output hold
passed at +0.046 ns on ``rpt_data[23]``, since the block's own constraint
asks less.

Fix
===

The ECO stage of the top now holds output ports to its hold target of
0.10 ns at the fast corner, with a delay cell ahead of the port buffer so
that the register's other loads keep their timing (``ECO_HOLD_PORTS`` in
``flow/npd_top/config.mk``). Stage run R36 made it on the development
build, and release run R37 repeats it from a clean clone.
