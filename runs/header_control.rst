Header builder control paths
============================

These runs restructured the RTL behind the worst placed setup paths, which
started in the header builder's control, and judged each step by ``make
place-report NUM_CORES=4`` (synthesis, floorplan, placement, then timing at SS
with ideal clocks and the five-iteration route estimate). Each trial ran in a
scratch variant of its own (``FLOW_VARIANT=t1`` and on). The reference row is
the same flow on ``7791c9a``, whose RTL is that of the CI placement of
``9a20704``, and it gave the CI figures exactly.

Cause
-----

Synthesised without wires, the whole block missed by only 20.5 ps, in the
cutter's planner. After placement the header builder's control lost 300 to
400 ps more, in long select nets and in paths that ran out to the cutter and
back in one cycle:

.. code-block:: text

   -263.5 u_header.v_valid -> u_header.bus_source[115]       (247 endpoints)
   -220.8 u_header.acc_tcp[6] -> u_header.acc_tcp[18]
   -164.5 u_header.s_buf_ctl -> u_header.s_rec[6]            (ctx_ok, the cutter's start, back)
   -126.2 u_desc_queue.rq_ptr[0] -> u_read_req.skid_len[7]   (79 endpoints)
    -79.4 u_header.win_is_write -> u_tmpl_ram.u_macro/ce_in
    -75.0 u_header.s_buf_ctl -> u_header.bus_patch_word      (163 endpoints)
    -63.1 u_header.s_buf_ctl -> u_writer.u_segq.head_ready   (ctx_ok, the cutter's start, seg_pop)
    -59.2 u_header.plan_hdr_len[1] -> u_ident_ram.u_macro/addr_in[2]

The bus word's select reached the 512 staging flops 534 ps after the clock,
after the fill's choice of copy, held chunks and priority. The template sums
rippled through most of their 22 bits. The planner's packet valid comes back
from the cutter about 450 ps after the clock and then fanned out to every V
register, the counter SRAM's address and the descriptor queue.

Fixes
-----

The branch ends on the RTL of ``8b49dd3``, the best trial (t7). Every change
in it keeps the cycle behaviour. Besides the bench, its header builder ran in
lockstep against that of ``7791c9a`` over all twelve bench runs with no
mismatch (the ``make compare`` harness pointed at the header builder, run by
hand and not committed), and ``make compare`` stayed clean. It holds:

- The read requester's entry, and the input loop's two entries, registered
  from their pointers' next values, so that the pointers' selects no longer
  feed the page increment, the port stage and the input loop.
- Flops, loaded from the next state of the stages, for the fill's staging copy
  and header, for the held chunks seen from S's copy and from the fill's, and
  for whether S's copy is full. The staging copy is selected before the chunk,
  and the fill's chunk is formed for both values of the advance, which picks
  last. The header builder has its own copy of the registered output ready.
- The template sums accumulated through a kept parallel-prefix network and
  folded by one kept end-around-carry adder.
- The planner's valid entering last: V's registers and the current job's
  registers behind clock gates on their loads, V's load and the counter
  SRAM's start and enable formed around it, and the record for the beat loop
  formed for a start and for none, with the start picking last.
- The template SRAM's enable taking the fetch start without the window
  write's compare, since that write enables the SRAM anyway.
- A planner copy of the job's fields.

The four later commits placed worse and were taken back in ``ae7433d``: the held
chunks of the context that S builds into as flops, the flow's word held on the
counter SRAM's address, a return of area (the input loop's copies and the
planner copy removed), the offered record as a flop, and the folded sums
registered beside the accumulators.

Trials
------

.. list-table:: Placement at SS with ideal clocks, ``make place-report`` at 4 threads
   :header-rows: 1

   * - Trial
     - RTL
     - Outline cell area, core
     - Setup WNS / TNS (endpoints)
     - Route estimate
   * - reference
     - ``7791c9a``
     - 12,055.9 µm², 446.0 x 110.16 µm
     - -263.5 ps / -45.6 ns (1,075)
     - 8,109
   * - t1
     - ``dca8513`` without the held-chunk flops
     - 12,211.2 µm², 448.7 x 110.16 µm
     - -175.6 ps / -30.1 ns (865)
     - 15,447
   * - t2
     - ``dca8513``
     - 12,208.9 µm², 448.7 x 110.16 µm
     - -214.6 ps / -40.3 ns (852)
     - 18,492
   * - t3
     - ``5f18bea`` without V's clock gate
     - 12,292.9 µm², 441.5 x 112.32 µm
     - -314.8 ps / -60.3 ns (924)
     - 20,857
   * - t4, t5
     - ``5f18bea``, ``0b87f2a``
     - stopped at the floorplan
     - not placed
     - not run
   * - t6
     - ``26e11ed``
     - 12,231.7 µm², 449.1 x 110.16 µm
     - -152.6 ps / -12.4 ns (513)
     - 18,939
   * - t7
     - ``8b49dd3``
     - 12,220.2 µm², 448.9 x 110.16 µm
     - -92.1 ps / -8.0 ns (413)
     - 15,186
   * - t8
     - ``2732b96``
     - 12,262.3 µm², 441.0 x 112.32 µm
     - stopped after the floorplan
     - not run
   * - t9
     - ``7106ffa``
     - 12,146.1 µm², 447.6 x 110.16 µm
     - -184.8 ps / -22.8 ns (688)
     - 12,877
   * - t10
     - ``a2a245d``
     - 12,143.8 µm², 447.6 x 110.16 µm
     - -351.1 ps / -26.2 ns (749)
     - 11,164
   * - t11
     - ``7e96df8``
     - 12,209.2 µm², 448.7 x 110.16 µm
     - -139.9 ps / -34.0 ns (831)
     - 20,339

The route estimate got worse in every trial, from 8,109 to 15,186 on t7. Its
cause was not traced. The added flops and kept networks of the header
builder's control are the likely source. Routing has not been tried on any of
these placements.

Hold at FF before the tree stayed between -4.5 and -5.0 ps in every placed
trial (-5.1 ps in the reference).

The trials t4 and t5 stopped in the flow's own check:

.. code-block:: text

   Warning: There is 1 unconstrained endpoint.
     u_header.v_group_used[0]$_DFF_P_/D
   Error: floorplan.tcl, 157 tso_check_constrained: 1 unconstrained endpoints

Group 0 is used by every header, so on V's gated clock that flop took a
constant. The used-group flags went back to the ungated clock with the load
as their enable (``26e11ed``).

Results vary by placement
-------------------------

The figures do not improve step by step. Between t7 and t11 the RTL changed in
four small steps, yet the worst path moved between -92.1 ps and -351.1 ps,
each time on a different path: t9's worst was the template fetch's field marks
(``read_word`` to ``mark_ip``, -184.8 ps), whose logic had not changed, and
t10's was the fold of the template sums, whose kept gates between the staging
region and the current job's registers were placed apart with x1 drivers on
10 to 18 fF (-351.1 ps). t11, with the fold registered, put the planner copy
far from the counter's read (``plan_fields`` to ``ident_value``, -139.9 ps).
Placement runs only design repair, without timing repair, so such a net keeps
its weak driver.

The outline follows the synthesised area, and its height is rounded to the
nearest 2.16 µm step. The step from 110.16 µm to 112.32 µm comes at 12,244 µm²
of cell area, counted with scan flops, only 188 µm² above the reference. t3 and
t8 crossed it, and t3 was placed on a core of 441.5 x 112.3 µm with a different
macro and region layout, where every unit's paths lengthened, down to the descriptor
queue's own entry select at -314.8 ps. t8 was stopped once its outline
showed the step. Note that any RTL change of about 190 µm² will move the
outline the same way until RTL freeze fixes it.

Remaining paths
---------------

On t7, the best trial and the RTL the branch ends on:

.. code-block:: text

   -92.1 u_header.build_ctx[0] -> u_header.bus_patch_word[7]    (136 endpoints)
   -69.9 u_header.ready_rec[1] -> u_cutter/pos[11]              (34 endpoints)
   -43.5 u_header.last_in_rotate -> u_writer.u_segq.head         (36 endpoints)
   -25.0 u_header.plan_fields -> u_desc_queue.job_entry_q       (45 endpoints)

The patch words still wait for the transfer's first chunk choice (``build_ctx``
selects the held chunks that decide it), and the beat loop's start still waits
for ``ctx_ok``, which is formed in the same cycle from the transfer's start and
reads the offered record through ``ready_rec``. Registering the held chunks and
the offered record (t10, t11) removed these two from the worst paths but let
others through on those placements.

Checks
------

On ``ae7433d`` (the RTL of ``8b49dd3``): ``signoff run signoff/malawi_tso.toml --only
lock,design,bench`` passes (12 runs, ``bench_mac_beat_pct`` 100,
``bench_cycles`` 1004 as before), ``make compare`` is clean over all 12 runs,
``make check-cases`` passes, and ``--only coverage,mutants`` passes with 100%
of lines and branches, 29 of 30 mutants and 17 of 20 control mutants. One
control survivor is new: ``~cur_valid`` stuck at 0 in ``cur_load_idle``, the
fill's next copy when the first job loads into an idle builder. It only delays
the fill's switch to the new job's copy by a cycle, and no bench run shows
that in its output. It has no test yet. The other three survivors are among the
four that the README lists.

Not run: the clock tree, routing and sign-off timing on any of these
placements, the scan and four-state simulations, and the early sign-off.
The 5% bound (-50 ps) is not met by any trial.

CI placement after the merge
----------------------------

The branch was merged into the floorplan of ``773ffc4`` (context regions, M6
straps at twice the pitch over the SRAMs, M4 to M7 derated by 15%) and the
late-start fix of ``7a98193``, as ``73b9490``. ``make ci`` from a fresh clone
with an empty home folder gave ``ci: 11 passed, 0 failed`` (32 minutes), with
coverage at 100% and mutants at 30 of 30 and 17 of 20 control. ``make
place-report`` on its database:

.. code-block:: text

   Synthesis: cells        87891
   Synthesis: cell area    11162.2 um2
   PASS utilisation: core 440.748 x 112.320 um, 52.00 % at the outline, 52.47 % placed
   Timing slow  setup WNS   -329.9 ps, TNS   -73077.2 ps, hold WNS     10.1 ps
   Timing: u_header -> u_header                                           325     -329.9     -37374.8
   Timing: u_header -> u_cutter                                           165     -138.7     -16438.1
   Total          6749508       1914630           28.37%            13 /  3 / 1751

The cell area passed the outline step, so the core became 2.16 µm taller and
5.3 µm narrower and every column moved. The worst path runs from
``u_header.cur_valid`` through three buffers and 14 gates to
``u_header.next_sums[0]``; three of its nets carry 8 fF from a x1 gate with
slews of 132 to 154 ps. The 773ffc4 placement of the earlier RTL on the same
floorplan scripts gave -222.5 ps and 1,272. Which part of the difference comes
from the RTL and which from the outline and placement spread was not measured.

``make grt`` in the same clone (8 threads) built the tree and repaired hold, and
global routing was still running when these figures were taken:

.. code-block:: text

   clock_balance: round 5, 171 branches, mean 838.6 ps, earliest 822.0, latest 857.9
   [INFO RSZ-0046] Found 11244 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 9409 hold buffers.
   worst slack min -91.36
   measure: core_clk registers 14809: insertion mean 847.6 ps, min 800.6, max 906.8, skew 106.2 ps
   measure: skew between column means 28.7 ps (limit 30 ps)

The congestion reports gave an overflow of 4,907 after five extra iterations and
3,592 after ten, again mostly at x 140 to 220 µm, the column west of the centre
and the template SRAM. The run was left unfinished.
