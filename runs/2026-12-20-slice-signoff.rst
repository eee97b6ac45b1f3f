Slice sign-off
==============

A whole sign-off run of ``raim_slice`` (``signoff run signoff/raim_slice.toml -j 4 --record``) passed on the
layout of ``make gds-slice`` with the stage scripts of commit ``dd501f6`` and the RTL of ``cad7363``. The bench
was that of ``19dd37d`` while two failing cases were being folded into it in the working tree, so its bench
figures are re-read by CI on the committed bench. It took 35 minutes. The figures it recorded are in ``runs/signoff.csv``.

::

    PASS  crossings    9 of 9 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    SIGNOFF PASS raim_slice: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

==============================  ==============
Figure                          Value
==============================  ==============
Setup slack, worst mode         +63.6 ps (func, SS)
Hold slack, worst mode          +6.3 ps (shift, FF)
Hold slack, func at FF          +8.3 ps
Clock skew at port registers    15.5 ps
Static IR drop                  0.36% (2.5 mV)
Power, test=workload            17.8 mW
Placed cells                    28,689, 60.6% of the core
Crossings                       2,188, by 9 listed schemes
==============================  ==============

Two runs before it failed. The first had no crossing entries and no lockup latches listed. In the second, the
elastic buffer words were entered as qualified, and the check found no select that follows from a synchronizer
in the slice, because the top's credit pop chooses the address; they are now of the scheme other, with that
reason. Its bench runs failed in ``test=ahb`` while the RTL of the lane-reset fix was being edited; the run
above is on the committed RTL. The kit has no antenna rules, so antenna is not applicable.
