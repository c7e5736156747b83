===================================================
signoff-14: design repair crashed in the tree stage
===================================================

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit 3ebeef4
(the timer fix, the bench's directed timer cases, and global placement
stopped at overflow 0.18), 8 threads. Placement met its margin at +121.7
ps, as trial tpB of runs/place-8.rst had. The tree stage stopped in the
hook's first design repair after 6 min 49 s, and no later stage ran.

.. code-block:: text

   [INFO RSZ-0051] Resized 5 instances: 1 up, 0 up match, 0 down, 4 VT
   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
           0 |     +0.0% |       0 |       0 |             0 |     65239
   Signal 11 received
    2# odb::dbModITerm::getParent() const in /usr/local/bin/openroad.bin
    3# sta::Network::isTopLevelPort(sta::Pin const*) const in /usr/local/bin/openroad.bin
    4# sta::dbNetwork::findFlatDbNet(sta::Pin const*) const in /usr/local/bin/openroad.bin
    5# rsz::RepairDesign::repairDriver(...) in /usr/local/bin/openroad.bin

Cause
=====

The design is flat, so no pin of it is a module pin, and the pin that
design repair took for one was a stale one. The hook's clock edits (macro
clock buffers that climb the tree, trims given up, nodes moved beside their
first buffer) create and destroy instances through the database, outside
the resizer. The resizer keeps a levelized list of driver vertices and
builds it again only after changes of its own, such as inserted buffers.
The setup repair that runs after the edits and ahead of design repair
inserted buffers in earlier runs, but here it only resized 5 instances, so
design repair walked a list that still held a destroyed driver. The same
crash had been met before the setup repair was moved ahead of design
repair, which only hid it.

Fix
===

After the clock edits, the hook asks the resizer to remove one macro
instance (``remove_buffers``). A macro is not a buffer, so nothing changes
and the resizer warns (RSZ-0097), but the request ends by marking the
driver list for rebuilding, which the next repair then does
(commit 358eeaa).

.. list-table:: Tree stage from signoff-14's placement, 8 threads
   :header-rows: 1

   * - trial
     - hook
     - result
   * - tcA
     - as in signoff-14
     - the same crash at the same point
   * - tcB
     - with the removal request
     - both design repairs complete, 930 hold cells, setup +73.0 ps against
       the stage's 70 ps margin

Not checked
===========

The rebuild rests on the resizer's behaviour in this OpenROAD version, read
from its source. Other hooks that edit instances and then repair in the
same session (the global-route stage and the ECO) did not crash in this or
earlier runs and were not changed.
