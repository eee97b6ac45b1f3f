Slice flag budget
=================

After timing repair the top still missed ``core_clk`` by 66 ps, on paths from the slices' training and error
flags into ``link_train`` and ``mark_ctrl`` (see the record Timing repair at placement). This run gave those flags
a larger share of the cycle at the top.

Diagnosis
---------

The slice was built to the core-side budget of 400 ps outside, so it delivered ``dsk_started[2]`` 285 ps after
the clock, from a synchronizer at the lane edge through two ``BUFx2`` over most of the slice height, and still
met its own budget with 170 ps to spare. The top's training logic behind the flags is up to 14 gate levels deep,
where the budget assumed two, so the top needs more than the 462 ps that the 400 ps budget leaves it.

Fix
---

The slice's ``dsk_`` and ``err_`` outputs get an output delay of 650 ps, so the slice keeps 212 ps for them.
The other core-side ports keep 400 ps. The derivation is in the timing constraints guide, under Slice
core-side budgets. Both levels were rebuilt from synthesis on commit ``5fbe833``, whose ``link_train`` also
takes a stalled lane down (39,103 top cells, against 38,024 before).

=========================  ====================  ====================
Figure                     Flags at 400 ps       Flags at 650 ps
=========================  ====================  ====================
Slice core_clk WNS (ps)    +123.4                +61.2
Slice flags out after      up to 292 ps          up to 151 ps
Slice hold WNS (ps)        +15.7                 +11.5
Slice RVT / LVT / SLVT     28,551 / 187 / 0      28,609 / 131 / 0
Top core_clk WNS (ps)      -66.0                 0.0 (latch), +19.8 (flops)
Top core_clk TNS (ps)      -224.7                0
Top hold WNS (ps)          +6.4                  +11.3
Top cells                  53,636                57,057
Top SLVT share             10.6%                 13.9%
Top own cell area          7,602 um²             7,964 um²
=========================  ====================  ====================

The same change on the earlier top netlist (38,024 cells), run apart from the flow, gave a top WNS of 0.0 ps
with 10.7% SLVT, so the gain does not come from the RTL change.

Remaining paths
---------------

The worst register paths of the top after this run::

    +19.8  u_cmd_framing.rq_head[1]   -> u_cmd_framing.head_match[5]     13 cells of logic, 5 buffers
    +32.3  u_slice_6/dsk_wcount[21]   -> u_link_train.pop_slot[15]       14 cells, 10 buffers
    +33.4  u_slice_0/dsk_started[0]   -> u_link_train.lane_down_event    17 cells, 6 buffers

The lockup latches ahead of the scan tails borrow into the low phase of ``core_clk`` and show 0.0 ps.

Unchecked
---------

The clocks are ideal. The flag paths leave 32 ps for the skew between the slices' flag registers and the
training registers, which the clock tree must hold. Nothing was routed.
