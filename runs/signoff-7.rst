====================================================
signoff-7: the intake change through the whole flow
====================================================

``make signoff NUM_CORES=7 SIGNOFF_JOBS=7 SIGNOFF_ARGS=--record`` ran in a
clean clone of commit b87e0ef with an empty build folder, from 09:47 to
11:51 (2 hours 4 minutes, beside two other full runs for most of it).
Against run signoff-6 it adds the intake change of rate-2 (three-slot send
skid, 64-entry order table, freeing rule and registered tie-break, DR-18
and DR-19), and the pending list without its event-rate row. The bench is
the one of signoff-5, since the new scoreboard (scoreboard-2) landed after
this commit. Macro timing and power rest on the abstract, typical-only
macro views, so those figures are estimates.

Stage figures
=============

.. list-table::
   :header-rows: 1

   * - stage
     - worst setup slack, SS
     - hold
     - note
   * - synthesis and placement
     - +121.8 ps (margin 120, met)
     - not judged
     - 58,887 cells at sign-off's count, 8,082 flip-flops
   * - tree built, before repair
     - +76.9 ps
     - -103.3 ps
     - 30 taps, 318 nodes drive their leaves, 135 delay buffers, mean
       register arrival 363.8 ps; macro clocks settled in 3 passes
   * - after the tree's repair
     - +42.2 ps (70 ps margin missed by 27.8)
     - +13.5 ps
     - 6,502 hold cells
   * - global route
     - -10.9 ps before repair, +35.1 ps after (margin 35, met)
     - 571 hold cells more
     - overflow cleared after 2 extra iterations, 1,170,156 um
   * - routed, extracted
     - +29.9 ps, no ECO swap needed
     - +26.7 ps
     - detailed routing clean after 14 iterations, 42.7 minutes, peak
       16.1 GB, 1,042,910 um and 889,011 vias
   * - sign-off
     - +33.4 ps
     - +9.5 ps (FF, into ``u_pipe.u_wr2.u_macro``)
     - 

Sign-off
========

The verdict::

    SIGNOFF PASS telde_rtx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals pass: event rate 1,000 permille, bank run 502, send to grant 5
cycles and ACK to retransmit 8. Slew and capacitance pass at every corner.
Clock-pin slew at TT is 25.9 ps, static drop 2.17%, power 93.37 mW at TT
(an estimate that counts each macro twice, as in signoff-5), DRC and LVS
clean, gate-level simulation 24 of 24. Whether the high-fanout net of
signoff-6 exists in this netlist under another name was not looked at.

Own checks
==========

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, SLVT share, hand-off views
     - pass
   * - four-state reset
     - FAIL: ``send_req_ready``, ``grant_valid`` and ``cpl_valid`` unknown
       from 525 ns after reset
   * - clock insertion and skew, SS
     - insertion 351.1 ps against 350 (open), at ``u_pipe.r_psn_p[3]``;
       registers 274.2 to 351.1 ps, mean 298.8 ps; macros 291.2 to
       322.3 ps; skew 76.9 ps against 80. FF 240.3 and 65.1 ps
   * - global route against extraction
     - capacitance +0.56% and no endpoint that meets 35 ps at global
       route failing after extraction, both pass; worst setup slack -28.1
       ps estimated against +7.4 ps extracted, -35.5 ps apart against 30
       (open)

The four-state failure was traced on the RTL. The new flag that no
order-table entry is pending indexed the pending vector with the bucket of
the ACK queue's head word, which is unknown before the first ACK. Four-state
simulation makes an unknown index give an unknown bit even though every bit
is 0, so the flag, the send's eligibility and then the handshake outputs
went unknown. In two-state logic and in silicon the flag is 1 there. Commit
c9a58cb masks the vector instead of indexing it, with the same function,
and the check passes on it.

The latest clock sink moved from the band (signoff-6) to the R stage's
registers, whose node was the latest before balancing (393.3 ps in the
placement estimate), and balancing does not speed up a late node. The
global-route estimate is now pessimistic against extraction rather than
optimistic: the check's table, fitted again to this run, gives -28.1 ps
where the flow's own repair saw +35.1 ps; rcfit-2 describes that
difference between the two tables.

Not checked
===========

The flag's fix was not taken through the flow in this session. Power was
reported at the typical corner only.
