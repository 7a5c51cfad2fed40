Surviving control mutants
=========================

Sign-off's mutant check on the RTL of ``8285cb5`` (``signoff run
signoff/malawi_tso.toml --only mutants``, 198 s) passes with 30 of 30 mutants
and 17 of 20 control mutants caught. Two more control mutants (101, 107) were
proved equivalent by the check itself, one (97) was set aside and redrawn, and
three survive:

.. code-block:: text

   survivor 95 (control): rtl/tso_cutter.sv:725: 'src_hdr < 7'd64' stuck at 1, in the logic of u_cutter.some_pay
   survivor 104 (control): rtl/tso_header_builder.sv:1511: '~cur_valid' stuck at 0, in the logic of u_header.cur_load_idle
   survivor 106 (control): rtl/tso_header_builder.sv:549: u_header.part_last inverted as the condition of 'if (part_last) begin', in the logic of u_header.final_tcp_flags

The check's own proof decided neither 95 nor 106. This record
covers 106, now proved equivalent, and 95, which reaches a port. Mutant 104 is
unchanged and stays listed in the README.

Template flags capture (106)
----------------------------

The fetch keeps the TCP and outer flags it finds in ``found_tcp_flags`` and
``found_outer_flags``, and copies them into ``final_*`` one cycle after its last
word (``part_last``). The sums, flags included, are delivered two cycles later
(``fetch_sums_done``), and nothing else reads ``final_*``. The mutant copies in
every cycle but that one, so its ``final_*`` holds the found flags of the cycle
before the delivery instead of those of two cycles before. These are equal,
because ``found_*`` cannot change in between. The next fetch's first word
reaches it in the delivery cycle at the earliest.

``make mutant-proofs`` proves this by sequential equivalence at the boundary of
the header builder (``tests/mutants/prove_mutant.py part_last``):

- Both copies of ``tso_header_builder`` are read with read_slang, flattened and
  their memories mapped. Each of the 133 clock gates becomes the load enable
  (``ENA | SE``) of the 212 flops it clocks.
- ``equiv_make -make_assert`` pairs every signal of the same name in the two
  copies: 15,034 bit pairs, every bit of the 25 output ports among them. Left
  out are ``final_tcp_flags``, ``final_outer_flags`` and ``fetched_sums``, which
  differ in the cycles in which they are not read.
- Both copies start from zeros, as in sign-off's own proof. Every input is free
  in every cycle, ``rst`` included, except ``scan_en``, which is held at 0.
- ``sby`` proves every comparison by k-induction at depth 8 with yices. The
  base case checks the first 8 cycles from the zero start, and the induction
  step shows that 8 cycles of equal signals are followed by a ninth.

.. code-block:: text

   SBY  6:35:32 [proof] engine_0.basecase: Status returned by engine for basecase: pass
   SBY  6:56:35 [proof] engine_0.induction: Status returned by engine for induction: pass
   SBY  6:56:35 [proof] summary: successful proof by k-induction.
   prove part_last: PASS

The first run took 42 minutes on two threads (63 minutes of CPU), beside other
jobs. ``make mutant-proofs`` with the committed script passed again in 32
minutes (47 minutes of CPU), so it stays outside CI. Smaller depths were not
tried.

What is proved: from a start of zeros, with ``scan_en`` low, the header
builder and its mutant give the same value on every output bit in every cycle,
whatever the inputs. The rest of the block is the same in both and sees the
builder only through those outputs, so every port of the block is equal too.
What is assumed: the clock gate cell loads its flops exactly when ``ENA`` or
``SE`` is high before the rising edge, as an integrated clock gate does, and ``scan_en`` is
low in functional operation, as sign-off's ``[[inserted]]`` entry holds it. The
template SRAM's read data, the window and the beat loop are free inputs, which
covers whatever the rest of the block drives.

``make mutant-proofs-fails`` runs the same script on a spoiled mutant that
copies the flags on ``data_last``, a cycle before the last word's flags have
been found. Its difference needs a whole fetch to reach the sums, which from
the zero start takes nine cycles, so this case checks 10 cycles from the start. The script
refused it with a counterexample from the zero start, in which the template
sums register and the flags it feeds differ in cycle 9, before they reach an
output:

.. code-block:: text

   SBY  7:59:37 [proof] summary: engine_0 (smtbmc yices) returned FAIL for basecase
   SBY  7:59:37 [proof] summary:   failed assertion miter.equal_cur_sums at  step 9
   SBY  7:59:37 [proof] summary:   failed assertion miter.equal_flags_now at  step 9
   prove part_last_spoiled: FAIL

That run took 33 minutes with induction alongside, which failed as well but
gives no trace from the start. The target now runs the check from the start
alone (sby's ``bmc`` mode at depth 10), on one thread.
``make mutant-proofs-fails`` in that form was started at 09:08 and had not
ended when this record was written, so the target itself has not yet been seen
to refuse the spoiled mutant; the script has.

A run of ``dprove`` (yosys-abc) on the same miter written as AIGER, with
``scan_en`` tied low, ended undecided after 13 minutes and is not used.

Header of 64 bytes or more at a word start (95)
-----------------------------------------------

With the mutant the cutter reads the payload word already in the header-only
beat of a packet whose header is 64 bytes or more and whose payload starts at
lane 0, a beat earlier than the RTL. The read register then holds the same word
when the payload beat needs it, so the output data are the same. The earlier
read moves the payload buffer's read port, though, and with it the writer.
``make mutant-ports`` runs the bench run ``backpressure`` with seed 2 through
the RTL and the mutant in lockstep, on the harness of ``make compare``, and
names the first port that differs:

.. code-block:: text

   show cutter_header: at 20761.0 ns dma_cpl_ready differs: 0 in the RTL, 1 in the mutant
   show cutter_header: PASS, the mutant reaches dma_cpl_ready

A probe of the two copies, run by hand, shows why. At 20,758 ns the mutant
reads word 330 (bank 0) in the header-only beat, and the RTL does not. The MAC
then stalls the reader at 20,760 ns, and a stalled read is repeated every
cycle, so the RTL's read of word 330 holds bank 0 in that cycle. The writer's
word for bank 0 waits, both held words are full, the completion beat is not
taken and ``dma_cpl_ready`` falls. The mutant has nothing to repeat and takes
the beat. The other eleven bench runs show no difference at any port.

========================  ========================  ========================
cycle (ns)                RTL                       mutant
========================  ========================  ========================
20,758                    no read                   reads word 330, bank 0
20,759                    reads word 330, bank 0    no read
20,760 (MAC stall)        read repeated, bank 0     no read, beat taken
                          busy, beat not taken
20,761                    ``dma_cpl_ready`` low     ``dma_cpl_ready`` high
========================  ========================  ========================

So the mutant is not equivalent, and no proof can be made. No bench check can
be derived for it either. The specification does not set the cycle of
``dma_cpl_ready``, and the one rule it gives (ready falls only when the store
or the segment queue is full) is broken by the RTL itself here, with 10 of the
512 words in use. A bench check of that rule would fail on the RTL, so it
cannot serve as this mutant's test. The mutant stays a survivor with that
reason, and the RTL's departure from the rule is listed as a weakness in the
README.

``make mutant-ports-fails`` runs the RTL against itself on the same run, which
must show no difference: it ran all 25,190 cycles with none. Each lockstep run
takes about one minute.

What stands
-----------

============  ==========================================  ==========================================
mutant        before                                      after
============  ==========================================  ==========================================
106           argued equivalent by tracing                proved equivalent at the header builder's
                                                          ports (``make mutant-proofs``, 32 min)
95            thought to change only the read port's      reaches ``dma_cpl_ready`` in
              timing                                      ``backpressure`` seed 2; survivor
104           changes ``mac_tdata`` while ``mac_tvalid``  unchanged
              is low
============  ==========================================  ==========================================

Sign-off does not read the project's proof, so its mutant check still lists 95
and 106 as survivors. It passes with 17 of 20 control mutants against its bar
of 14.

On this branch, which changes no RTL and no bench, ``signoff run
signoff/malawi_tso.toml -j 1 --only bench,coverage,mutants`` passed: bench 16
of 16, coverage 3 of 3, mutants 2 of 2 with the same three survivors and 97 set
aside (13 minutes at one core). ``make mutant-ports`` and ``make
mutant-ports-fails`` passed through make.
