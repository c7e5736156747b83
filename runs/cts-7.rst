=================================================
cts-7: compact branches under two split buffers
=================================================

Run signoff-8 measured 351.1 ps of clock insertion at SS, extracted, against
the 350 ps limit and the plan's stage budget of 330 ps. Its latest register,
``u_pipe.r_distance[1]``, hung on ``u_pipe.u_r_gate.u_icg_clone3`` under
``clock_tap_7``, at the far end of a branch net. A trace at SS on the
extracted database of signoff-8::

    clock_trunk_split   BUFx24  in  65.4  out 111.1    4 loads, net 258 um
    clock_branch_2      BUFx24  in 118.3  out 160.4   12 loads, net 219 um
    clock_tap_7         BUFx24  in 205.4  out 264.6   16 loads, slew in 147.8
    u_icg_clone3        ICGx5   out 323.0             4 loads, slew in 58.8
    u_pipe.r_distance[1]/CLK                 350.7

Two of the four branch buffers served the west region's taps in strips of
equal count from south to north, and their nets ran 219 and 124 um with 12
and 11 taps. The taps at their far ends saw 114 to 148 ps of input slew, and
the split and branch stage took 113.4 ps on average against its 95 ps line.

Trials
======

Each trial builds the tree on the placement of signoff-8 (commit 280744a,
``3_place.odb``) with the flow of this record's commit and the settings
given, on 3 threads, and stops after node and macro balancing.
``scripts/clock_tree.tcl`` measured each ``4_1_cts_unrepaired.odb`` at SS and
FF with placement parasitics (route-2's layer table, clock nets on M6),
without derates. This estimate reads signoff-8's own tree at 377.0 ps, 25.9
ps above its extraction, so only the differences between the trials count.

base
   signoff-8's flow: four branches, two of them strips, one split buffer,
   taps of up to 16 nodes within 70 um.
compact
   The west region's taps cut by location into compact groups of equal
   count, six branches in all (``CLOCK_BRANCHES`` 6).
compact, span 50
   As compact, taps within 50 um (``CLOCK_TAP_SPAN``).
two splits, three splits
   As compact, the branches shared out by location between two or three
   split buffers at the split point (``CLOCK_SPLITS``).
two splits, taps of 12
   As two splits, taps of at most 12 nodes (``CLOCK_TAP_NODES``). Taps of at
   most 10 gave the same clusters and the same figures.
ten branches
   ``CLOCK_BRANCHES`` 8 with two splits, which the halving by location made
   ten branches.
two splits, taps of 12, span 50
   As two splits, taps of 12, with taps within 50 um.

.. list-table::
   :header-rows: 1

   * - trial
     - registers mean / max, SS (ps)
     - split and branch stage mean / max (ps)
     - tap stage mean / max (ps)
     - skew SS (ps)
     - max FF (ps)
     - taps
     - delay buffers
   * - base
     - 345.3 / 377.0
     - 135.7 / 153.0
     - 66.5 / 95.9
     - 50.9
     - 250.1
     - 30
     - 135
   * - compact
     - 335.3 / 368.5
     - 136.9 / 158.1
     - 53.6 / 90.1
     - 51.7
     - 246.0
     - 30
     - 24
   * - compact, span 50
     - 333.8 / 368.8
     - 140.8 / 158.6
     - 49.6 / 88.3
     - 50.9
     - 247.2
     - 43
     - 12
   * - two splits
     - 327.2 / 362.4
     - 123.1 / 150.1
     - 55.4 / 91.0
     - 52.9
     - 243.8
     - 30
     - 55
   * - three splits
     - 327.4 / 363.1
     - 119.0 / 147.2
     - 56.1 / 103.4
     - 53.6
     - 246.8
     - 30
     - 72
   * - two splits, taps of 12
     - 322.5 / 357.6
     - 127.2 / 145.3
     - 47.8 / 75.8
     - 54.5
     - 241.0
     - 41
     - 4
   * - ten branches
     - 326.7 / 366.5
     - 126.3 / 157.0
     - 52.0 / 98.9
     - 61.0
     - 247.7
     - 30
     - 60
   * - two splits, taps of 12, span 50
     - 324.4 / 362.3
     - 128.5 / 151.1
     - 48.9 / 83.7
     - 52.0
     - 246.4
     - 48
     - 23

Compact branches took the tap stage's mean from 66.5 to 53.6 ps, but one
split buffer then drove six branch buffers over 285 um, and the branch
buffers saw 75 to 123 ps of input slew, so the split and branch stage stayed
where it was. Two split buffers at the same point halved that load, and the
stage's mean fell to 123.1 ps; a third added trunk load and gained nothing.
Smaller taps took the tap stage's worst from 91.0 to 75.8 ps. A tighter span
made more taps, whose load on the branches cost more than it saved, and ten
branches put more wire on the split nets than they took off the branches.

In every trial the latest registers hang on the band's taps, the east end of
the split's longest path: ``u_pipe.buffer_state[149]`` under ``clock_tap_29``,
with 137.6 ps in the split and branch stage.

Taken
=====

Six branches in compact groups on two split buffers, taps of at most 12
nodes within 70 um (``flow/flow.mk``). On the same placement and estimate,
the latest register comes 19.4 ps earlier and the mean 22.8 ps earlier than
with signoff-8's tree, at SS. Skew rises from 50.9 to 54.5 ps, and the
latest register at FF comes 9.1 ps earlier. Node balancing needs 4 delay
buffers instead of 135.

Not checked
===========

The trials were neither routed nor extracted. If the estimate's offset holds,
insertion at SS after extraction would come near 332 ps, just above the stage
budget of 330 ps; the full run gives the figure. The split and branch stage
stays above its 95 ps line in every trial, since the band's path runs from
the split across 133 um of the split's net and 42 um of the band's branch.
Wider trunk wires at 0.16 um on M6 and M7, which the kit's width table
allows, were not tried: the placement estimate does not see a net's
non-default width, so only a routed trial would judge them.
