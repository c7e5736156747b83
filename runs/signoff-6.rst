==========================================================
signoff-6: one leaf level under each node, old intake
==========================================================

``make signoff NUM_CORES=7 SIGNOFF_JOBS=7 SIGNOFF_ARGS=--record`` ran in a
clean clone of commit 067bd7f with an empty build folder, from 09:19 to
11:10 (1 hour 51 minutes, beside a second full run for part of the time).
Against release 1.0 (run signoff-5, commit f10bbdb) it adds only the clock
change of cts-6: each node drives its leaf buffers itself, as ICGx5 or
BUFx12f, and taps take at most 16 nodes. The RTL, the bench and the rest of
the flow are those of signoff-5. Macro timing and power rest on the
abstract, typical-only macro views, so those figures are estimates.

Stage figures
=============

.. list-table::
   :header-rows: 1

   * - stage
     - worst setup slack, SS
     - hold
     - note
   * - placement
     - +135.3 ps, as signoff-5
     - not judged
     - the same placement as signoff-5
   * - tree built, before repair
     - +6.5 ps
     - -113.8 ps
     - 37 taps, 321 nodes drive their leaves, 13 delay buffers
   * - after the tree's repair
     - -3.0 ps (70 ps margin missed)
     - +19.3 ps
     - 4,553 hold cells, against 5,372 in signoff-5
   * - global route
     - -19.9 ps before repair, +37.0 ps after
     - 239 hold cells more
     - 1,183,441 um
   * - routed, extracted
     - +20.6 ps, no ECO swap needed
     - +33.6 ps
     - detailed routing 38.6 minutes, peak 16.1 GB, 1,057,821 um
   * - sign-off
     - +35.5 ps
     - +1.8 ps (FF)
     - 

The tree stage and global route repeat the cts-6 trial on the same
placement exactly.

Sign-off
========

The verdict::

    SIGNOFF FAIL telde_rtx (not signed off): 26 passed; failed: electrical; open: goals;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Slew failed on the loads of one net, ``net15432``, which a placement
repair buffer (BUFx24 in SLVT) drives over 95 loads::

    fail slew/func/SS: 10 pins over; worst _074236_/A2 0.3225 ns (at most 0.32)
    fail slew/func/TT: 21 pins over; worst _074236_/A2 0.3369 ns (at most 0.32)
    fail slew/func/FF: 33 pins over; worst _074236_/A2 0.365 ns (at most 0.32)

It is the net that run slew-1 traced in signoff-3: its detailed route
gains pin-access vias that the global-route estimate does not see
(rcfit-1, rcfit-2), and in signoff-5 it passed at every corner. The event
rate is 991 permille, as the intake is unchanged. Every other check passed.

Own checks
==========

All six passed. The clock insertion at SS is 336.3 ps against 350, registers
274.5 to 336.3 ps (mean 293.0), macros 294.4 to 320.6 ps, skew 61.8 ps
against 80; at FF 224.8 and 47.9 ps. The global route lies 22.8 ps from
extraction on the worst slack (43.4 against 20.6 ps, limit 30) and +0.56%
on wire capacitance, and no endpoint that meets 35 ps at global route fails
after extraction.

.. list-table::
   :header-rows: 1

   * - figure, SS, extracted
     - signoff-5
     - signoff-6
   * - insertion
     - 350.0 ps
     - 336.3 ps
   * - mean register arrival
     - 320.4 ps
     - 293.0 ps
   * - skew
     - 51.1 ps
     - 61.8 ps
   * - leaf stage, mean
     - 51.9 ps
     - 27.0 ps
   * - split and branch stage, mean / max
     - 112.4 / 132.1 ps
     - 117.1 / 131.8 ps

Not checked
===========

The slew miss was not repaired; the run's commit was not released. Power
was reported at the typical corner only.
