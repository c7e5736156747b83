==================================================
mutants-2: the window invariant on the RTL
==================================================

The proof of mutant 11 in :doc:`mutants-1` assumes that next PSN minus base,
modulo 2^24, is at most the window depth W. The specification states this as
an invariant between events (Per-QP state) and the protocol model asserts it.
It is now proven on the RTL for the execute-stage update, at W = 128 and at
W = 64, for every event kind and every QP state. No counterexample was found,
and the RTL is unchanged.

Boundary
========

The proof is made at the ports of ``sack_window``, which is the whole update
of the X stage and holds no state. ``formal/window_invariant.sv`` drives it
and ``formal/window_invariant.sby`` runs it. The script stops if the model
holds a flip-flop, latch or memory, so one solver step covers every input.

The claim alone is not inductive. With only next - base <= W assumed, an ACK
for base on a full window whose bitmap has every bit set runs base past next
PSN (control ``unmasked`` below). The proof therefore carries the bitmap part
of the specification's invariant with it. The invariant of a context word is:

* next - base <= W, modulo 2^24
* the bitmap has bits only at PSNs of [base, next), and never at base

The bit at base is clear because base is the oldest unacknowledged PSN.

The following inputs are free: the whole context field (state 0 to 3, the
unused code 3 included, base, next PSN, retry count, progress, mark, WR head
and count), the bitmap within the invariant, the four WR records, the event
kind (all 16 codes), QP, WR id, packet count, P, F and L (24 bits each) and
the retry limit. The assumptions at the boundary, and why each holds in the
block, are these.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - input
     - assumption and the reason it holds
   * - context word and bitmap
     - The word satisfies the invariant. At X the operand is the C register
       or the X register (``loop_copy``). C loads a macro word, the write
       buffer word or a copy of the X or W1 register. The macros hold only
       the zero words of the init sweep and words written from W1 or the
       buffer, and W1 and the buffer load the X register unchanged. So every
       operand is a swept word or an X result, which this proof covers by
       induction over events. A row's context and bitmap words belong
       together only if each event reads the newest word of its row, which
       is the bank schedule's task (see below).
   * - ``base_thermometer``, ``next_thermometer``
     - The decode of the low bits of base and next. C forms them from the
       candidate word with ``position_decode`` (``u_base_position``,
       ``u_next_position``). At distance 1 they come from the X register,
       and the proof shows that X's thermometers are the decode of its new
       base and next.
   * - event terms (end, laps, thermometers, ranges, one-hot positions,
       ``range_ordered``, ``first_at_or_before_psn``, ``psn_before_end``)
     - As R forms them from P, F and L and C registers them, in the same
       gated edge as the context candidate. The harness drives them with the
       same expressions and the same leaf modules (``position_decode``,
       ``serial_compare``) as ``context_pipeline``. A change to those lines
       of ``context_pipeline`` must be made in the harness too.

The claims are asserted on the outputs of the update:

* next - base <= W for the new word
* the new bitmap has bits only in the new window, never at the new base
* the new base and next thermometers are the decode of the new base and next
* the context write enable is always set, and the bitmap write enable is
  clear only when the bitmap is unchanged

The last claim is needed because the context and bitmap macros have their own
enables. A send or a timer event writes only the context word, so the
bitmap row must already be the one that the event read.

The init sweep writes zero into every row of the context and bitmap macros
of all four banks (``ctx_write_data`` and ``bmp_write_data`` while
``sweeping``, rows 0 to 255). A zero word has base = next = 0 and an empty
bitmap, so it satisfies the invariant. The event intake issues nothing before
``init_done`` and ``timer_init_done`` (its ``started`` register). This part
was read from the RTL, not proven.

Cases
=====

A single proof of all claims was not decided. The first run timed out in
``prove`` mode with Yices after 600 s, and ``abc pdr`` proved four of the six
claims and timed out on the bitmap claim after 600 s. The proof is therefore
split by the new base that the update chooses. The SACK case in which base
moves to the run from P is split again by the shape of the applied range. Task ``cases`` proves that
exactly one case holds for every input.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - case
     - task suffix
     - event
   * - 1
     - ``other``
     - any kind but ACK, NAK, SACK and FATAL_NAK on an OPEN QP (send, open,
       close, timer, continuations, unused codes, and the ACK kinds on a QP
       that is not OPEN)
   * - 2
     - ``to_next``
     - ACK kinds, base moves to next PSN through an applied range
   * - 3
     - ``from_end``
     - ACK kinds, base moves to the run from L+1
   * - 4
     - ``from_psn``
     - ACK kinds, base moves to the run from P, no range applied
   * - 5 to 8
     - ``range_inside``, ``range_to_next``, ``range_from_base``,
       ``range_whole``
     - SACK, base moves to the run from P with a range applied, by whether
       the range is clipped at base and at next
   * - 9
     - ``kept``
     - ACK kinds, P outside [base, next] and no run through a range

Controls
========

Three controls must fail and do. ``unbounded`` drops the assumption
next - base <= W. ``unmasked`` drops the bitmap part of the invariant from
the assumption and from the claims, and fails on the window claim and on the
base thermometer. ``roomless`` ties ``window_room`` to 1 in the proof script,
so a send is granted without the window check. Two cover tasks, one per depth, reach a granted send that fills
the window, base moving to the run from L+1 and to the run from P under a
SACK, a full window acknowledged to next PSN, and a timer event that puts the
QP in ERROR.

A control that passes fails the target. With the ``connect`` line removed
from a copy of the script, ``roomless`` proved and sby exited with status 1
(``DONE (PASS, rc=1)``). A copy of the harness that left case 2 out of the
case vector failed task ``window128_cases``.

Counterexamples of the controls, from their traces (``engine_0/trace.vcd``):

.. list-table::
   :header-rows: 1

   * - control
     - event
     - word read
     - word written
   * - ``unbounded``
     - SEND, count 0x80, on a CLOSED QP
     - base 0x800000, next 0x000000 (0x800000 apart)
     - unchanged
   * - ``unmasked``
     - ACK, P 0x000000, on an OPEN QP
     - base 0x000000, next 0x000080, every bitmap bit set
     - base 0x0000FF, next 0x000080
   * - ``roomless``
     - SEND, count 0x20, on an OPEN QP
     - base 0x00040E, next 0x00046F (97 apart)
     - next 0x00048F (129 apart)

Run
===

``make -f make/mutants.mk mutant-proofs MUTANT_THREADS=3
MUTANT_DIR=/var/cache/telde_rtx/s7/formal/make`` ran the new proof ahead of
the proofs of :doc:`mutants-1`, on the RTL of 0ee1b27, which is that of
release 1.0 (f10bbdb) and of 9bf4f4f. Yosys 0.69 with its built-in ``read_slang``, SymbiYosys with
Yices. Each task runs ``smtbmc yices`` in ``bmc`` mode for one step, with a
time-out of 1,800 s.

::

    SBY [window_window128_other] DONE (PASS, rc=0)
    SBY [window_window128_to_next] DONE (PASS, rc=0)
    SBY [window_window128_from_end] DONE (PASS, rc=0)
    SBY [window_window128_from_psn] DONE (PASS, rc=0)
    SBY [window_window128_range_inside] DONE (PASS, rc=0)
    SBY [window_window128_range_to_next] DONE (PASS, rc=0)
    SBY [window_window128_range_from_base] DONE (PASS, rc=0)
    SBY [window_window128_range_whole] DONE (PASS, rc=0)
    SBY [window_window128_kept] DONE (PASS, rc=0)
    SBY [window_window128_cases] DONE (PASS, rc=0)
    SBY [window_window64_other] DONE (PASS, rc=0)
    SBY [window_window64_to_next] DONE (PASS, rc=0)
    SBY [window_window64_from_end] DONE (PASS, rc=0)
    SBY [window_window64_from_psn] DONE (PASS, rc=0)
    SBY [window_window64_range_inside] DONE (PASS, rc=0)
    SBY [window_window64_range_to_next] DONE (PASS, rc=0)
    SBY [window_window64_range_from_base] DONE (PASS, rc=0)
    SBY [window_window64_range_whole] DONE (PASS, rc=0)
    SBY [window_window64_kept] DONE (PASS, rc=0)
    SBY [window_window64_cases] DONE (PASS, rc=0)
    SBY [window_unbounded] summary:   failed assertion window_invariant._witness_.check_7452 at window_invariant.sv:249.7-249.30
    SBY [window_unbounded] DONE (FAIL, rc=0)
    SBY [window_unmasked] summary:   failed assertion window_invariant._witness_.check_7448 at window_invariant.sv:249.7-249.30
    SBY [window_unmasked] summary:   failed assertion window_invariant._witness_.check_7451 at window_invariant.sv:254.7-254.66
    SBY [window_unmasked] DONE (FAIL, rc=0)
    SBY [window_roomless] summary:   failed assertion window_invariant._witness_.check_7455 at window_invariant.sv:249.7-249.30
    SBY [window_roomless] DONE (FAIL, rc=0)
    SBY [window_reached128] DONE (PASS, rc=0)
    SBY [window_reached64] DONE (PASS, rc=0)

The solver times of the proof tasks, from each engine log, were as
follows. All tasks passed.

.. list-table::
   :header-rows: 1

   * - case
     - W = 128 (s)
     - W = 64 (s)
   * - 1, other
     - 25
     - 4
   * - 2, to_next
     - 0
     - 0
   * - 3, from_end
     - 425
     - 26
   * - 4, from_psn
     - 368
     - 24
   * - 5, range_inside
     - 463
     - 41
   * - 6, range_to_next
     - 279
     - 24
   * - 7, range_from_base
     - 443
     - 26
   * - 8, range_whole
     - 14
     - 2
   * - 9, kept
     - 16
     - 2
   * - cases
     - 0
     - 0

The controls and covers took at most 1 s of solver time each. The window
proof took 15 min 12 s of wall time on 3 processes, and the whole
``mutant-proofs`` target 17 min 58 s, exit status 0, with at most 322 MB
resident. The proofs of :doc:`mutants-1` gave the same results as before::

    SBY [end_next_window128] DONE (PASS, rc=0)
    SBY [end_next_window64] DONE (PASS, rc=0)
    SBY [end_next_unconstrained] DONE (FAIL, rc=0)
    SBY [end_next_reached] DONE (PASS, rc=0)
    SBY [timer_mutant104] DONE (PASS, rc=0)
    SBY [timer_mutant105] DONE (PASS, rc=0)
    SBY [timer_stuck104] DONE (FAIL, rc=0)

Output is in /var/cache/telde_rtx/s7/formal/make.

What the mutant proofs rest on
==============================

Mutant 11 is equivalent at ``sack_window`` under next - base <= W
(:doc:`mutants-1`). That assumption is now a proven property of the update.
For the block it also rests on the pipeline facts that this proof does not
cover: the init sweep writes zero words and no event issues before it ends,
the operand at X is a swept word or an X result, the event terms are those
that R formed, the 16-bit bypass select copies agree (they load
``r_from_loop`` at the same edge), and the bank schedule gives each event the
newest context and bitmap of its row. The last is checked by the pipeline
Murphi model and by the bench cases of DR-1 and DR-2, not on the RTL. The
clock gates of C, X, W1 and the write buffer load only in valid cycles
because scan_en is 0 in ``func``.

Mutants 104 and 105 are not affected by this proof. They are equivalent at
``timer_scan`` with scan_en held at 0, which holds in the ``func`` mode as the
interface specification states (Ports).

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - next - base <= W
     - stated by the specification, asserted by the protocol model, assumed
       by the proof of mutant 11
     - proven on ``sack_window`` at W = 128 and 64, with the bitmap part of
       the invariant, in every case and for every kind and state
   * - mutant 11
     - equivalent under an assumption not proven on the RTL
     - equivalent under a proven property of the update, given the pipeline
       facts above
   * - mutants 104, 105
     - equivalent with scan_en at 0
     - unchanged

Not checked
===========

The pipeline facts listed above are argued from the RTL and the models, not
proven. The WR part of the invariant (WR count is 0 exactly when base equals
next) is not part of this proof, and the base and next fields do not depend
on it. The sign-off command does not read these proofs.
