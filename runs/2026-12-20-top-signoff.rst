Top sign-off
============

Two whole sign-off runs of ``raim_top`` (``signoff run signoff/raim_top.toml -j 8``) were made on the final layout
of ``make gds-top`` with the stage scripts of commit ``fc556f7`` and the RTL of ``cad7363``, with the slice's
passing run beside them.

The first ran while two failing cases were being folded into the bench, and its bench and coverage checks
failed on the half-edited ``test=reset_lane``. Its other checks on the layout stand::

    FAIL  slack        47 of 48 items passed
            fail setup/func/SS: -0.024884 ns (at least 0), cache_wr_valid to u_write_buffer.beat_data[311]$_SDFFE_PP0P_/D; 118 of 23398 endpoints miss, by 1.265 ns in all
    PASS  electrical   13 of 13 items passed
    PASS  power        52 of 52 items passed
    PASS  lvs          7 of 7 items passed

The run before it, on the layout without output buffers, failed electrical on 64 ``phy_tx_data`` outputs with
no buffer, which the tree stage now adds.

The second run uses the committed bench and took 84 minutes. It ended SIGNOFF FAIL with 24 checks passed and
slack open (the pending row). Its timing audit of the functional mode at SS had not finished after 60 minutes,
so clocks, sdc, constrained and exceptions gave no result, and record found no row for the top::

    PASS  bench        65 of 65 items passed
    PASS  drc          3 of 3 items passed (235 of 1173 windows drawn by the deck)
    PASS  ir           2 of 2 items passed
    PASS  levels       1 of 1 items passed
    ERROR sdc          0 of 1 items passed
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
    SIGNOFF FAIL raim_top (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions, record; open: slack

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Setup, func at SS               -24.9 ps on 118 ends (first run)
Static IR drop, VDD and VSS     0.97% and 0.90% (6.8 mV and 6.3 mV)
Coverage, lines and branches    99.30% and 99.21% (CI trial of ``6516c0f``)
Mutants                         26 of 30, 18 of 20 in control logic
==============================  ==========================================

The IR figures take the specification's 3 mW for each register-file macro and the slices' power from their
Liberty views, so they are estimates.
