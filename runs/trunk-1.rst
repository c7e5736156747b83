==============================================
trunk-1: the clock distribution without a band
==============================================

The clock distribution of ``flow/clock_trunk.tcl`` is inherited by later
blocks, but it stopped with FLW-0782 unless two rows of macros enclosed a
band. The band is now a block setting, ``CLOCK_BAND_MACROS``. Its inherited
default is empty, and then the west region covers the whole core and the taps
outside the loop's branch are cut into strips by height. This run shows the
inherited hook on a floorplan without a band, using this block's placement
with the setting left empty, and shows that the block's own tree, with the
band, is unchanged.

Both trials start from the placement of run signoff-8
(``3_place.odb`` and ``3_place.sdc`` of release 1.1) and the platform copy of
that run, with the flow of de7b596 on 2 threads.

Band set, before and after the change
=====================================

The tree stage's pre-hook (``flow/pre_cts.tcl``, which clones the gates,
stands in for the macros and sources the trunk script) was run alone, in an
OpenROAD session loaded as the tree stage loads it, once with the flow of
9fe80ab and once with de7b596. Both wrote the same database, byte for byte
(SHA-1 efbf41fc), and the same list of every clock gate, group, tap, branch,
trunk and stand-in cell with its cell, position, orientation, status, input
net and load count. Their FLW lines are also those of signoff-8's own tree
stage, which ran on 8 threads::

    [INFO FLW-0784] clock trunk: split at (68.9, 103.7), 4 branch buffers, 30 taps, 66 group buffers, 323 tree nets

No band
=======

With ``CLOCK_BAND_MACROS`` empty on make's command line, the tree stage ran
to its end (``make do-4_1_cts``, 17.2 minutes, 2.1 GB)::

    [INFO FLW-0784] clock trunk: split at (68.9, 103.7), 4 branch buffers, 39 taps, 75 group buffers, 332 tree nets
    [INFO FLW-0763] 1301 clock delay buffers ahead of 331 nodes
    [INFO FLW-0757] mean register clock arrival 422.4 ps over 8082 registers
    [INFO RSZ-0032] Inserted 6904 hold buffers.

The root and the split stand where they did. The sinks east of the bank
macros' west edge are no longer a region of their own. The stand-ins of the
twelve bank macros and the two ACK FIFOs share one group buffer with the ACK
queue's registers, and the middle of the three strips puts the taps of the
band in one branch with the west region's taps at the same height, so that
branch net runs from x = 13 to 242 um over 12 taps. The latest register is
under that branch (SS, the same estimate as the figures below, capture
clock of the next cycle)::

    Fanout    Cap  Delay   Time   Description
         4   48.2   84.5 1337.1 ^ clock_trunk_split/Y (BUFx24_ASAP7_75t_L)
        12   98.8   51.9 1389.0 ^ clock_branch_2/Y (BUFx24_ASAP7_75t_L)
        12   68.6  104.4 1493.4 ^ clock_tap_33/Y (BUFx24_ASAP7_75t_L)
         9   48.4   52.7 1546.2 ^ clock_group_west_74/Y (BUFx12f_ASAP7_75t_L)
         7   24.3   45.5 1591.6 ^ clkbuf_1_0_0_clock_group_west_74_net/Y (BUFx16f_ASAP7_75t_L)
                   25.8 1617.4 ^ u_intake.u_ack_queue.store_read_address[3]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)

Node balancing then delayed the other nodes towards that tail. The tree is
complete and meets the skew limit, but its insertion is 53 ps above that of
the tree with the band on the same estimate, so Telde-RTX keeps the band.

Figures
=======

``scripts/clock_tree.tcl`` measured each ``4_1_cts_unrepaired.odb`` (after
node and macro balancing, before repair) at SS and FF with placement
parasitics (the layer RC table, clock nets on M6) and without derates. This
estimate reads signoff-8's tree at 377.0 ps, 25.9 ps above its extraction
(351.1 ps), so only the differences count. The band's column is signoff-8's
own database. Setup and hold are the tree stage's own reports with the flow
constraints.

.. list-table::
   :header-rows: 1

   * - figure
     - band (signoff-8)
     - no band
   * - taps, branch buffers, group buffers
     - 30, 4, 66
     - 39, 4, 75
   * - clock delay buffers ahead of nodes
     - 135
     - 1,301
   * - tree cells
     - 1,101
     - 2,281
   * - tap stage mean / max, SS (ps)
     - 135.7 / 153.0
     - 134.2 / 170.0
   * - node input stage mean / max, SS (ps)
     - 66.5 / 95.9
     - 129.7 / 165.1
   * - register arrival mean / max, SS (ps)
     - 345.3 / 377.0
     - 402.7 / 430.0
   * - skew, SS (ps)
     - 50.9
     - 40.7
   * - insertion and skew, FF (ps)
     - 250.1, 46.8
     - 294.7, 51.2
   * - setup before and after the tree's repair (ps)
     - +76.9, +42.2
     - +32.5, +28.1
   * - hold after the tree's repair (ps), hold cells
     - +13.5, 6,502
     - +9.4, 6,904

Not checked
===========

The tree without a band was not routed or extracted, and no other floorplan
was tried, so the trial shows only that the inherited hook builds a complete
tree without a band on this block's placement. A floorplan without macros
was not run. The pre-tree hook now passes such a block, but no trial has
shown it. The tree stage with the band was not run again after the change,
since its input database to the tree builder is the same.
