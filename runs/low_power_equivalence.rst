Release 1.3 equivalence
=======================

Release 1.3 is the RTL of release 1.2 with clock gates added in two
patches, which ``make lp-src`` applies to a copy of the 1.2 RTL in
``build/low_power/src``. The first puts a gate in front of each of the
twelve SRAM macros (``ICGx8DC_ASAP7_75t_R`` in ``macro_clock_gate``), and its
enable must be a superset of the macro's ``ce_in``, so that the macro still
sees every edge on which it reads or writes. The second gates groups of
rarely loaded flops: the valid, dirty and LRU rows eight sets at a time, the
upper 28 bits of each event counter, the translation counts and the walk's
tag words. We proved the 1.3 netlist equal to the 1.2 RTL and to the 1.3
RTL, and saw the first proof fail on a copy with one macro gate enable cut
short. The checker's lines of every run below are in
``tools/logs/low_power_eq.txt``.

Inputs
------

The runs used the patches of commit ``11293c8`` in the working tree of
``09380e8``, on 3 threads (``THREADS=3``). The 1.2 RTL is
``build/way_disable/src``, and ``make lp-src`` checked it against
``eco/low_power/base.sha256`` before patching.

.. list-table::
   :header-rows: 1

   * - input
     - SHA-256
   * - ``eco/low_power/macro_gates.patch``
     - ``3b9b1a90...60ee5e20``
   * - ``eco/low_power/cell_gates.patch``
     - ``a4ec1bca...e349f3b6``
   * - 1.3 netlist, ``build/low_power/synth/guadiana_ioc.v``
     - ``8a789637...335be7ac``
   * - the same, folded and renamed, ``build/low_power/eq_rtl/in/net.v``
     - ``1663a86a...8d1bf9bf``
   * - damaged 1.3 netlist, ``build/low_power/eq_damaged/synth/guadiana_ioc.v``
     - ``0733265c...9143dc36``

``make lp-synth THREADS=3`` took 26 s for 51,894 cells, 12,571 of them
registers.

Method
------

The 1.3 RTL can't be the candidate itself. Written as a reference like the
golden, it was refused at once because a candidate may not hold word cells
with parameters (exit 3). ``make lp-eq-rtl`` therefore takes the 1.3
synthesized netlist as the candidate against the 1.2 RTL, and ``make lp-eq``
proves that netlist equal to the 1.3 RTL. Together they give 1.2 RTL = 1.3
netlist = 1.3 RTL.

Clock gates are read as enables of the flops behind them, which covers the
gates on flop groups. The checker does not do that for a macro, though. It
compares a macro at its pins, so a gated clock pin is just a point that
differs. A trial on a netlist with the macro gates alone failed at exactly
the twelve macro clock pins, with the twelve gates left without a partner
(exit 1, 121 s).

So ``lp-eq-rtl`` checks a copy of the netlist in which each gate in front of
a macro is folded into the macro's enable (``tools/fold_macro_gates.py``).
The macro gets the free clock back, and its ``ce_in`` becomes ``ce_in &
(ENA | SE)`` of its gate, made of an OR2 and an AND2 cell. A gate that then
drives nothing is removed. The folded macro has the pins of the 1.2 macro
only if its gate is open whenever ``ce_in`` is high, so the proof covers the
superset rule for all twelve macros. A macro whose clock does not come
straight from a gate is left as it is, and a gated one among those would
fail at its clock pin.

The flop groups brought a second problem. The patch moved 1,996 register
bits into new generate blocks under new names (``valid_lines[37]`` became
``g_state_group[1].group_valid[5]``, for example), and the checker found no
relation between those and the 1.2 registers. With the gates folded and no
help it gave no answer after 1,315 s (exit 2, 1,881 registers without a
partner). A trial that named both resets, held for 4 cycles, gave no answer
at its 3,600 s budget either. The copy's registers therefore take the names
of the 1.2 bits they hold, from the six rules in
``tools/low_power.renames``, before the check. A name only tells the checker
where to look. The netlist's function does not change, and a wrong rule
would leave registers unpaired and the run without an answer, never make it
pass. The rule printed:

.. code-block:: text

   12 macro gates folded, 0 macros left
   1996 registers renamed by 6 rules

Gates that only gate registers in place, as on the walk's tag words, need no
rule.

Results
-------

.. list-table::
   :header-rows: 1

   * - target
     - golden
     - candidate
     - result
     - wall time
   * - ``lp-eq-rtl``
     - 1.2 RTL
     - 1.3 netlist, 12 gates folded, 1,996 bits renamed
     - equivalent (exit 0)
     - 166 s, of which the checker 159 s
   * - ``lp-eq``
     - 1.3 RTL
     - 1.3 netlist
     - equivalent (exit 0)
     - 32 s, of which the checker 25 s
   * - ``lp-eq-rtl-damaged``
     - 1.2 RTL
     - damaged 1.3 netlist, folded and renamed
     - not equivalent at ``u_tag_path.g_way[2].u_bank.u_sram.ce_in`` alone
       (exit 1), so the target passes
     - 278 s, of which the checker 236 s

The three runs in the table stayed under 1.6 GB of memory. ``lp-eq`` writes into
``build/low_power/eq_synth``, named after the netlist's folder. The routed
netlist goes to ``eq_final`` (``make lp-eq
EQ_NETLIST=build/low_power/pnr/final/guadiana_ioc.v``), and a placed netlist
for CI takes ``EQ_DIR`` as ``ci-eq`` does. Neither exists yet, so neither
was run.

Before the flop groups were committed, the same three targets ran on the
macro gates alone and passed in the same way (42 s, 40 s and 194 s).

What the passes let off
-----------------------

The pass line names each assumption. Both runs make the first four, and
``lp-eq-rtl`` adds the fifth.

.. list-table::
   :header-rows: 1

   * - let off
     - why
   * - ``scan_en`` held at 0, ``scan_out`` taken off both designs
     - scan is compared in functional mode only, as in every other run
   * - the golden powers up in whatever state serves, registers not paired
       one to one
     - synthesis may merge or move registers
   * - glitches on clocks and resets not looked for
     - there are two clocks
   * - the 12 macros compared at their pins alone
     - a macro has no function for the checker
   * - a library clock gate may stand for the enable of its flops
     - the gates on flop groups, those of release 1.0 included

What is not proved
------------------

- The 1.3 RTL is not compared with the 1.2 RTL directly, since the checker
  refuses it as a candidate. It is covered through the chain above only.
- The fold assumes that a macro does nothing at a clock edge with ``ce_in``
  low. The macro's Liberty does not say what ``ce_in`` does, so the checker
  can't prove it. We take it from the macro's behavioural model, where such
  an edge changes neither the array nor the output. If a real macro acted on
  such an edge, 1.2 would see it and 1.3 would not.
- The gates themselves are not judged. Holding the enable through the high
  phase and a gated clock free of glitches are matters of the cell and its
  timing.
- With ``scan_en`` at 1 every gate is forced open, which matches 1.2, but
  that mode and ``scan_out`` are not compared.
- The placed and routed 1.3 netlists have not been checked, since there is
  no 1.3 layout yet.

Damaged run
-----------

``make lp-eq-rtl-damaged`` copies the 1.3 RTL into
``build/low_power/eq_damaged/src`` and changes the gate enable of tag way 2
in ``tag_path.sv`` to ``bank_clock_enable[way] & !((way == 2) &&
write_enable)``. That gate is then shut during every tag write, so a write of
way 2 finds its SRAM without a clock while its ``ce_in`` is high. The copy is
synthesized into ``eq_damaged/synth`` and checked as in ``lp-eq-rtl``. The
target passes only if the checker exits 1 with that one pin as the only
point that differs:

.. code-block:: text

   12 macro gates folded, 0 macros left
   1996 registers renamed by 6 rules
   lp-eq-rtl: exit 1, not proved equivalent
   lp-eq-rtl-damaged: PASS (not equivalent at u_tag_path.g_way[2].u_bank.u_sram.ce_in alone, as planted)

The checker's suspects were the folded OR and AND of way 2 and that pin.

The trials ran by hand in ``build/low_power/eq_trial`` and
``eq_trial_reset``. The first two used the netlist of an earlier state of
the macro gate patch, whose tag gates also opened for every op in P1. They
show how the checker treats the RTL and the gated macros, not that netlist.
