Top placed without timing repair
================================

The first placement of ``raim_top`` on the real RTL (commit ``fb73564``) ran global placement, ``repair_design``
and legalization, with no setup repair. Timing was read at SS with ideal clocks, 5% derates and the clock
uncertainty of the constraints.

Failing paths
-------------

``core_clk`` missed by 596 ps, with 882 failing endpoints. The worst groups were these::

    -595.9  u_slice_7/scan_out[3]     -> scan_out[28]                 (output port)
    -548.2  u_slice_7/scan_out[3]     -> scan_out[31]
    -412.7  u_slice_5/scan_out[1]     -> scan_out[21]
    -354.4  u_slice_0/wr_ready        -> u_slice_7/wr_valid          22 cells, 17 of them buffers
     -98.0  u_core_reset_sync.stage2  -> u_slice_0 (recovery, tx_clk_0)
     -23.4  u_ahb_regs.u_slave.req_word[3] -> u_ahb_regs.ack_rdata[4]

Diagnosis
---------

The scan outputs were driven straight from each slice's last chain flop. In functional mode ``scan_out`` is
timed like a core output with 400 ps outside, and the pins sit on the left edge, up to 470 um from slices 3 to 7.
The wire alone takes more than the 462 ps that remain, so this is a fault of the stitch and not of repair.

The ``wr_ready`` path ran from the ready flag of slice 0 across the whole die to the ``wr_valid`` input of
slice 7 in the same cycle. The core reset reached every slice's transmit domain from one register at the
spine, and the AHB request words were decoded into the core-domain acknowledge in one cycle. These three loops
were cut in the RTL (commit ``973a216``).

Fix
---

Timing repair was added to both placement stages, and every scan chain of the top now ends on a tail flop beside
the scan pins (see the Scan section of the floorplan guide). The next run is recorded in
the record Timing repair at placement.

=====================  ============  ====================
Figure                 This run      After the RTL cuts,
                                     tails and repair
=====================  ============  ====================
core_clk WNS (ps)      -595.9        -66.0
core_clk TNS (ps)      -93,930.9     -224.7
Failing endpoints      882           25
Top movable area       7,421 um²     7,602 um²
=====================  ============  ====================

Hold was not reported by this run, and nothing was routed.
