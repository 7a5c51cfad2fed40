ECO rework: deciding the balance before the bytes left
======================================================

The ECO trial (runs/eco_trial.rst) lost about 210 ps on the cut loop, because
the tail balance tested the bytes left behind a fragment, which the planner
computes last, and then subtracted from the values that the registers load.
This rework kept the module behind the planner's enable but changed what it
decides from. It was tried in the same way as the first trial and not adopted:
the slack moved only from -288.9 to -260.5 ps, and the patch grew to 307
instances, over the limit of 300. ``eco/tail_balance.patch`` is unchanged, and
the form that was measured is kept as runs/eco_balance_rework.patch, which
``make`` does not apply.

Patch
-----

The module takes X, the outer payload bytes of the segment from the fragment
being planned on. For a later fragment X is the registered ``frag_left``, and
for fragment 0 it is the segment's outer payload D (``cut_outer[from]``). The
fragment is cut when F < X < F + 64, which is tested on the 64-byte blocks and
the granules of X and F, without a subtraction, because F is whole granules.
The fragment cut short carries (X & ~7) - 64 bytes of outer payload, fragment
0's payload is its planned one less 8g, and the last fragment's offset
(D & ~7) / 8 - 8 is kept in an 11-bit register loaded at fragment 0, so a later
fragment selects it instead of adding it up.

A later fragment is then decided from registers and F. Fragment 0 cannot be
decided a packet ahead. A job's first segment is planned in the cycle that its
template fields arrive, and a job started from the next-job entry of the
descriptor queue takes that entry in the cycle after the queue has moved on,
when it follows a job of one packet. Its test therefore waits for D of the
same cycle.

The twelve ECO bench runs passed with this form. ``make eco-compare`` was run
on an earlier form of the same module (the decision gated inside it, the
payload from the inner header granules) and was clean over the twelve base
runs with ``TAIL_BAL`` clear, and ``make eco-compare-fails`` refused the planted
difference. On the first form, forcing the later fragments' test off failed 3
of the 12 bench runs and forcing fragment 0's off failed 8, so the bench
reaches both cases. Sign-off's mutants were not run on the rework.

Size
----

The cone patch copies the module and little else, so its size is the module's
under the flow's delay-driven mapping (``ABC_AREA`` 0). Forms that differ only in
how an expression is written moved by up to 49 instances.

.. list-table:: Cone patch on the first sign-off pass's database (``--limit 300``)
   :header-rows: 1
   :widths: 60 20

   * - form of the module
     - instances
   * - subtractions for both tests, the next offset by an adder
     - 516
   * - tests on the blocks, offset register, the fragment decision formed outside the module
     - 558
   * - as above, with ``held_next`` and ``new_frag`` as inputs
     - 318
   * - as above, fragment 0's payload as its planned one less 8g (measured below)
     - 307
   * - the measured form, with offset bits 12:11 taken from the planner
     - 352
   * - the measured form, with the test's two terms and the cut's four factors in another order
     - 303

The third line shows why the decision must enter as nets that the base holds:
``new_segment & new_frag`` is no net of the base, so the patch copied the
fragment decision's compares with it.

Layout
------

The stage ran from ``9a05d9e``, with runs/eco_balance_rework.patch on a
copy of the RTL of ``73b9490`` and ``ECO_START`` on the routed database of the
first sign-off pass of that frozen RTL (the same database as the first trial),
at ``ECO_CORES=2``. ``ECO_LIMIT`` was raised to 400 for this trial only, so that
the stage would place and time a patch over 300, and the stage was stopped
once it had written its database before detailed routing:

.. code-block:: text

   cut loop setup slack at SS before: -78.6 ps
   patch: 307 instances added
   swept 2 cells that drove nothing
   [INFO RSZ-0051] Resized 227 instances: 100 up, 0 up match, 0 down, 127 VT
   cut loop setup slack at SS after: -260.5 ps
   instances added 307, moved 0, total 307 against 400

The twelve new flops (``frag_bal`` and ``u_tail.last_offset``) went to the clock
leaf and chain place of ``frag_en``. The stage's hold repair left the eleven
``last_offset`` flops out, because it found no timing pin under their names.
``make eco-timing`` on the stage's database nevertheless finds the worst hold
into every cutter register at FF at +0.3 ps (``acc_rdata[15]``, untouched by the
patch), on placement parasitics. The worst setup path now starts at the
descriptor queue's next-job length and runs through fragment 0's outer payload
for that start and the module's block test:

.. code-block:: text

     2    1.6   41.7   91.6 1006.6 v u_desc_queue.job_after_q[26]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     ...
     2    2.4   20.9   23.4 1722.1 ^ u_cutter/_08278_/Y (AO21x2_ASAP7_75t_SL)
     6    5.4   36.2   33.1 1755.2 ^ eco_41/Y (AO21x2_ASAP7_75t_SL)
     1    2.7   19.5   40.0 1795.1 v eco_42/Y (XNOR2x2_ASAP7_75t_SL)
     1    1.4   21.7   39.2 1834.3 v eco_55/Y (OR4x1_ASAP7_75t_SL)
     1    3.3   36.0   47.7 1882.1 v eco_81/Y (OR4x1_ASAP7_75t_SL)
     2    2.7   31.2   21.4 1903.5 ^ eco_88/Y (NAND2x1p5_ASAP7_75t_SL)
     4    5.3   44.8   27.9 1931.4 v eco_117/Y (OAI21x1_ASAP7_75t_SL)
    10   14.7   26.2   32.6 1964.0 v eco_193/Y (BUFx6f_ASAP7_75t_SL)
     1    2.5   31.0   31.2 1995.2 v eco_232/Y (AO21x1_ASAP7_75t_SL)
     1    2.9   45.9   28.3 2023.5 ^ eco_249/Y (OAI22x1_ASAP7_75t_SL)
                            -260.5   slack (VIOLATED)

.. list-table:: Both forms on the same database, placement parasitics
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - base
     - first form
     - rework
   * - instances added
     -
     - 136
     - 307
   * - resizer moves in setup repair (RSZ-0051)
     -
     - 64
     - 227
   * - cut loop's worst setup slack at SS
     - -78.6 ps
     - -288.9 ps
     - -260.5 ps

The first form was run again with today's stage, at 2 threads and on the same
database, and gave the figures of runs/eco_trial.rst exactly (136 instances,
64 resizer moves, -288.9 ps). Both columns are a trial's, on the database of the
frozen RTL, and not the ECO revision that will be signed off.

What is open
------------

The outer payload for a job started from the next-job entry is ready at
1,722 ps, so a test after it and a select over 39 register inputs cannot meet
the cut loop's required time of about 1,764 ps. The ways left are to form
fragment 0's test for each start beside the planner's own fragment decision,
from the segment length and fragment 0's payload, or to delay a balanced job's
first fragment by a cycle. Neither was tried. The first adds three compares to a
patch that is already near the limit, and its select (93 ps in the path above,
from the cut's buffer to the D pin) would still follow a test that is ready no
earlier than the fragment decision. The second changes the planner's valid,
which the header builder reads, so the patch would reach registers outside the
cutter's region.
