Lane stop at the default seed
=============================

``test=lane_stop`` failed at the simulator's default seed (no ``+verilator+seed``) and passed at seeds 1 to
10, which sign-off uses one of. The bench expected the error counters to stay unchanged from the clock stop
of one channel to the read-back after that channel had retrained, with cache traffic running throughout::

    raim_tb: lane clocks of channel 0 stop at 1122.233 ns
    BENCH FAIL: clock stop and retraining: ERASED[0] went from 6 to 22, expected +0 (test lane_stop, 5023.370 ns)

Diagnosis
---------

A copy of the bench with probes inside the design showed where the 16 frames came from. Channel 0 was
retrained from pop slot 582, with its lanes started at slot 604. While its downstream lanes carried ALIGN,
the top went on framing reads 12 to 24, so that chip 0 never saw them, and its first ALIGN with the sequence
load dropped the five answers it still held. The mark left channel 0 at pop slot 606. Chip 0 was still
receiving the last ALIGN slots then and sent upstream ALIGN in slots 607 and 608, which carried the answers
of reads 23 and 24 from the other four chips. Each was taken as a read answer, channel 0 was rebuilt, and its
eight frames of each slot were counted as erasures::

    pop slot 607  mark 00000  read_ok 11110  erased 00001  align 00001  answer to read 23
    pop slot 608  mark 00000  read_ok 11110  erased 00001  align 00001  answer to read 24

The design behaves as the interface states. Channel retraining holds writes, not reads, and the mark clears
at the next line boundary once the lanes have started (Training and lane faults, Channel retraining). A
sequence load drops every pending answer (Buffer chip behaviour). The read pipeline section expects a chip
that has just retrained to be out of step, and keeps it from making or hiding an answer. A frame that does
not match a read answer with the expected sequence number is an erasure, and ``ERASED[c]`` counts those
frames. The bench's expectation of no count was not in the specification, and held at the other seeds only
because no unanswered read came back after the mark had cleared.

Fix
---

The bench now counts, in its chip model, the reads that the retrained chip missed against another chip and
the answers that it dropped, and lets ``ERASED`` of that channel rise by at most eight frames for each. Every
other counter must stay unchanged, and a read-back after the traffic, with the chip in step again, must count
nothing. ``make check-bench-seeds`` runs ``test=lane_stop`` at the default seed and at seed 1, beside
sign-off's twelve runs.

========================  ==================================  =====================================
Seed                      Before                              After
========================  ==================================  =====================================
default                   FAIL, ERASED[0] +16, expected +0    PASS, 13 reads missed, 5 answers
                                                              dropped, ERASED[0] +16 of at most 144
1                         PASS                                PASS, ERASED[1] +0 of at most 8
========================  ==================================  =====================================

Unchecked
---------

The bound covers the count, not which frames were erased: an erasure of an answered read can still hide
inside it while the retrained chip has unanswered reads in flight.
