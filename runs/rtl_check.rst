Sign-off's rtl check on a fresh synthesis
=========================================

Sign-off's rtl check compares the synthesised netlist with the RTL register by
register. On the frozen RTL (``73b9490``) it left 3,493 of 15,026 registers not
proved (runs/first_signoff.rst). These runs changed the RTL step by step and
checked each step on a fresh synthesis. The check now passes. The RTL has not yet
been built past the floorplan stage, so the final netlist of the sign-off pass
still fails as signoff/pending lists.

Each run is ``make synth floorplan NUM_CORES=2`` in a work tree, then
``signoff run`` with ``--only rtl`` on a copy of signoff/malawi_tso.toml whose
netlist and database are that synthesis and its ``2_1_floorplan.odb``. The
runs named in the table are the ``--out`` folders. The three runs that restore
a part of an earlier RTL ran in a separate work tree. After each RTL change the
bench (12 runs), coverage, mutants, ``make check-cases``, ``make compare`` and
``make compare-fails`` passed.

Cause and fix
-------------

Register arrays were declared unpacked (``logic [W-1:0] name [N]``). Sign-off
reads each element as a word of its own, while the flow reads them with
``--no-implicit-memories`` as one vector with element 0 in the top bits, so
the bits of one element were paired with another's. Every register array in
``rtl/`` is now packed, element 0 in the low bits, function arguments and the
segment queue's ports included (``905d849``). The cutter's ports did not
change, and ``make compare`` against tag ``cutter-v2`` runs as before.

``81e9ba4`` kept the flags position seven bits wide, so a TCP offset of 58
words or more, which no valid template has, set no lane where the old byte
position wrapped. ``501d8e5`` keeps six bits, bits 6:1 of the old position,
and the lane is the same for every offset.

Synthesis removes flops that only ever load a constant, but the check starts
the RTL from states in which they hold the other value. These were removed from
the RTL (``81e9ba4``, ``378d61b``):

================================================  ===========================================
Flop                                              Why it was constant
================================================  ===========================================
``u_cutter.hoff``                                 loaded 1 with every beat, and read only while
                                                  ``active``, which a beat sets; users now take
                                                  ``active``
``v_field_on[4:0]``, ``s_field_on[4:0]``          the five inner fields are patched in every
                                                  header (``place_on`` tied 1)
``bus_flags_at[0]``                               the TCP flags byte is byte 13 of the TCP
                                                  header, always odd (``2 * tcp + 13``)
even bits of ``flags_lane[c]``                    the flags byte is always odd, so one lane
                                                  bit a 16-bit word is kept, at word ``tcp + 6``
                                                  modulo 64 as before
checksum tree group sum bit 18, group carry       the carries of each carry-save level are
bits 0, 1 and 18, beat sum bit 20, beat carry     shifted up one bit, and too few levels lie
bits 0, 1 and 20                                  above the 16-bit words to set the top bits
================================================  ===========================================

Why the trials lost ``cur_fields``
----------------------------------

Earlier trials that removed only the field enables or only the even flag
lanes left thousands of registers unmatched, ``cur_fields`` first. The
34 bits of ``cur_fields`` that the planner reads had no flops of their own in
any netlist: the planner's copy (``plan_fields``) loaded the same value on the
same gated clock, and synthesis merged the two, keeping the copy's name. The
check has to pair such merged registers again from their behaviour. Every
run that lost them still had ``u_cutter.hoff`` in the RTL, though not every
run with ``hoff`` lost them (``905d849`` did not). Restoring only ``hoff``
into the RTL of ``81e9ba4``, which passes, lost ``cur_fields`` and every other
merged register again (5,290 not proved). A constant flop left behind is
therefore enough to lose them, and the flops that had been removed were not
the cause.
With the planner's copy dropped (``82703bb``) the planner reads
``cur_fields``, and even in the failing configuration ``cur_fields`` kept its
partners (the trial with the field enables removed fell from 6,027 to 5,896,
the rest being other merged registers).

.. list-table:: rtl check on a fresh synthesis
   :header-rows: 1

   * - RTL
     - Not proved
     - Run
   * - frozen, ``73b9490``
     - 3,493 of 15,026
     - runs/first_signoff.rst
   * - ``905d849``, arrays packed
     - 914 of 15,160
     - rtl_1
   * - ``905d849`` with the field enables removed (the earlier trial)
     - 6,027 of 14,948
     - rtl_b2
   * - the same with the planner's copy dropped
     - 5,896 of 14,949
     - rtl_b2a
   * - ``81e9ba4``, constant flops removed
     - 0 of 15,151 (pass)
     - rtl_2
   * - ``81e9ba4`` with ``hoff`` restored
     - 5,290 of 14,950
     - rtl_hoff
   * - ``82703bb``, tree bits removed and the planner's copy dropped
     - 0 of 15,077 (pass)
     - rtl_4
   * - ``501d8e5``, the flags position six bits wide again
     - 0 of 15,076 (pass)
     - rtl_5

The last run reports:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 259 s
           note: compared only with scan_en = 0
           note: not a full proof: 14 of 47150 compare points rest on 20000 random cycles (u_cutter.f_csum_lane[0], u_cutter.f_ctx[1], u_cutter.f_hdr[0] and 11 more)

Its registers item reads 15,062 of 15,076 next states proved, and 64 random
runs of 20,000 cycles found no difference. The synthesis has 86,280 cells,
14,885 flops and 11,087.0 um2 of cells, against 87,891 cells and 11,162.2 um2
at RTL freeze. The cutter grew from 5,696 to 5,884 cells without ``hoff``, so
its region is two rows (0.54 um) taller, and the staging region holds 11,956
gates instead of 12,740. On this synthesis ``make xprop-sim`` and ``make
xprop-sim-fails`` pass, and so does sign-off's design check on the RTL.

Open
----

Synthesis still merges 85 register bits with a copy (for example
``u_axis_out.mac_tvalid`` with ``g_lane[0].group_tvalid``, ``ready`` with
``ready_rec``, the four outer field enables and repeated bits of the field
words), so these copies do not exist in the netlist. In the trials above the
check lost every merged register when a constant flop was left in the RTL,
so a flop that only loads a constant should not come back into the RTL.

Found in the synthesis log and left in the RTL: bit 0 of the cutter's
``pkt_hdr_bytes`` and of the header builder's ``v_rec`` (a byte count of whole
words), bit 23 of ``v_rec`` (bit 0 of the TCP offset in bytes), group bits
that no chunk can take (``v_group[n][k]`` and ``s_group[n][k]`` for
``k < n``) and bits 19, 20 and 39 of ``word_ip``, ``word_tcp`` and
``word_outer``. Removing the first would change the cutter's ports, which the
comparison against ``cutter-v2`` and the ECO depend on, and the header
builder's were left to keep its change to what the check needed. The check
proves all of them.

The changed RTL has run only through the floorplan stage. Placement, timing,
the gate-level checks and the full sign-off have not run on it.
