Mutant draws
============

Sign-off's mutants check plants one fault at a time in the RTL of the
way-disable level and runs the twelve bench runs against each. A draw holds
30 mutants over all modules and 20 in control logic, and it passes when at
least 85 % and 70 % of them are caught, leaving out those that the
equivalence checker proves harmless. We probed four draws on the 1.2 RTL
(``build/way_disable/src``, made by ``make way-src``): the default draw and
those of ``--seed 2``, 3 and 4. With the bench of commit ``334ecfd`` the
seed 2 draw caught 21 of 30, under its bar of 26, and 22 mutants survived in
the four draws together.

Every survivor was taken in turn. We read where it sits in the RTL, found the
behaviour of the Guadiana-IOC specification and interface that it breaks,
and wrote a case that checks that behaviour against the reference model or
against a value the documents define. Each case was first run against the
mutant alone (the mutated netlist of the probe with ``+signoff_mutant=N``),
which is also how each new check was seen to fail. Only then did the probe
of each draw run again.

Cases
-----

Most of the survivors needed a particular translation or tracker entry,
which the older cases never reached because the block hands out entries
lowest first. The new cases therefore go through every entry. They are in
the frozen bench, so that both levels run them, and they join the directed
group of the last bench entry (``+test=model_cases,review_cases``), so the
bench keeps its twelve runs. Three older runs get one more check each. The
reference model is unchanged. ``eco/way_disable/tb.patch`` was made again
from the new bench with its own changes as they were, and the bench's sum
in ``eco/way_disable/base.sha256`` renewed.

.. list-table::
   :header-rows: 1

   * - case
     - run
     - checks
   * - entry case 1
     - review_cases
     - 30 new pages after a flush fill the translation table, each one slot
       behind a load hit on the line of the page before. A shootdown frees
       eight entries and eight new pages take them back to back, and snoops
       free four more, which new pages take again. After each step a store
       through every page hits with no host message, and each shootdown
       removes exactly its pages' lines. While a shootdown over every page
       used so far waits for a held WRITE_ACK, 29 new pages outside its range
       are all served, since 29 entries are neither live nor reserved
   * - entry case 2
     - review_cases
     - with held misses in chosen tracker entries: a second snoop is accepted
       two edges after the first, a miss accepted 0 to 3 edges after a snoop
       in entry 1 waits for the snoop's answer, a write-back in the entry a
       snoop used last is a WRITE_LINE, load hits answer in 5 edges while a
       snoop waits on a pending line with all eight entries taken, and a fill
       in entry 7 cancelled in P1 by a store miss with a dirty victim issues
       again
   * - entry case 3
     - review_cases
     - a stream of 12 load hits outside a shootdown's range, accepted from 5
       edges before to 6 edges after its acceptance. Those accepted by edge 1
       are answered in 5 edges, the rest only after the walk, and the first
       walk read is at the edge that Guadiana-IOC specification, Shootdowns
       gives (edge 8 here)
   * - entry case 4
     - review_cases
     - eight shootdowns, each with its only outstanding miss in the range in
       tracker entry 7, 6 and so on to 0. The walk starts only after that
       miss's fill
   * - entry case 5
     - review_cases
     - a snoop to another line of a pending line's set finds a single-bit
       error in the pending way, and the fill of that way issues 1 to 4 slots
       behind it. After a correction in another set, each filled line hits
       with its fill data
   * - table after a core reset
     - resets
     - after the second core reset, 29 new pages and the page already in use
       fill the 30 entries with no drain, and a store through each page then
       sends no host message
   * - table depth
     - realloc
     - the first drain comes with exactly 30 live entries, the frozen
       ``XLAT_ENTRIES`` (Guadiana-IOC specification, RTL freeze), where 16 to
       32 passed before
   * - rebuilt pending word
     - tag_ecc
     - after a double-bit error on a pending way is rebuilt from its tracker
       entry, for every entry 0 to 7, a load of the pending line waits for
       its fill instead of missing a second time

Survivors
---------

"Caught" names the new case whose check failed first in the mutant's run of
the final probe. The places are those of the 1.2 RTL.

.. list-table::
   :header-rows: 1

   * - draw
     - number
     - place
     - verdict
   * - seed 2
     - 0
     - ``xlat_table.sv:175``, ``entry_valid`` of entry 1 held at 1
     - caught by entry case 1, 28 of 29 new pages served beside the reserved
       range
   * - seed 2
     - 4
     - ``drain_seq.sv:214``, ``state[1]`` at 0 in the QUIESCE compare of
       ``start``
     - listed. ``start`` also needs ``checked_quiesce``, which is the state
       of the cycle before, and ACKS only ever follows WALK, so ``start``
       cannot rise in ACKS. The equivalence checker finds differences only
       in that state, which is not reachable from reset
   * - seed 2
     - 6
     - ``csr_block.sv:163``, bit 20 of MISS_COUNT held at 0
     - listed. It needs 1,048,576 misses without a counter clear, at least a
       million cycles and about 10 s of RTL simulation, where the whole bench
       has 40 s and gatesim and mutants repeat it
   * - seed 2
     - 17
     - ``host_tracker.sv:702``, fill term of ``entry_freed`` held at 1
       (entry 3)
     - caught by entry case 2, load hits beside the waiting snoop answered
       late
   * - seed 2
     - 18
     - ``xlat_table.sv:202``, bit 1 of entry 23's range compare inverted
     - caught by entry case 1, a line of the range still dirty at the
       acknowledge
   * - seed 2
     - 19
     - ``pipe_ctrl.sv:257``, a correction writes after its word was
       replaced
     - caught by entry case 5, the old word comes back over the fill's and
       the line waits for a fill that never comes
   * - seed 2
     - 23
     - ``csr_block.sv:160``, bit 18 of counter 5 (CORRECTED_COUNT in the
       read map) held at 0
     - listed. It needs 262,144 corrections without a clear, each armed by
       a write of CONTROL, far beyond the bench's time
   * - seed 2
     - 24
     - ``host_tracker.sv:184``, SNOOP_BUSY of tracker entry 1 not seen as a
       snoop
     - caught by entry case 2, a READ_LINE that the model did not expect
       from the miss behind the snoop in entry 1
   * - seed 2
     - 26
     - ``pipe_ctrl.sv:551``, bit 7 of ``fill_retry`` inverted
     - caught by entry case 2, the cancelled fill of entry 7 never issues
       again and its load is never answered
   * - seed 2
     - 90
     - ``xlat_table.sv:133``, ``down_q`` held at 1 in ``no_live_line`` of
       entry 8
     - caught by entry case 1, a store through its own page sent a
       WRITE_LINE
   * - seed 3
     - 3
     - ``xlat_table.sv:151``, entry 12's key written with entry 4's
     - caught by entry case 1, a store through its own page sent a
       WRITE_LINE
   * - seed 3
     - 26
     - ``xlat_table.sv:109``, reset value of ``down_q`` inverted
     - caught by the table check after a core reset (resets), 2 host
       messages from stores through their own pages
   * - seed 3
     - 27
     - ``xlat_table.sv:173``, ``entry_valid`` of entry 22 held at 1
     - caught by entry case 1, as seed 2 number 0
   * - seed 3
     - 97
     - ``host_tracker.sv:221``, ``host_snp_ready`` one cycle late after a
       snoop moves
     - caught by entry case 2, the second snoop accepted 3 edges after the
       first
   * - seed 3
     - 98
     - ``drain_seq.sv:346``, ``walk_last`` inverted in ``finish`` of a
       reallocation
     - listed. The victim entry is released in every walk cycle but the last
       instead of at the last decision. Device issue is held for the whole
       walk, and nothing else reads or counts the victim entry before the
       last release, so we found no way for the change to reach a port
   * - seed 4
     - 5
     - ``xlat_table.sv:118``, ``down_pointer_q[1]`` held at 0
     - caught by entry case 1, a store through its own page sent a
       WRITE_LINE after the snoops freed entries
   * - seed 4
     - 7
     - ``drain_seq.sv:283``, ``target_miss`` held at 1 in ``device_block``
     - caught by entry case 3, loads issued during the quiesce
   * - seed 4
     - 20
     - ``host_tracker.sv:584``, bit 2 of ``rebuild_entry`` held at 0
     - caught by the rebuilt pending word check (tag_ecc), a second
       READ_LINE of the pending line
   * - seed 4
     - 92
     - ``xlat_table.sv:131``, the pending increment of entry 13 not seen in
       ``no_live_line``
     - caught by the table check after a core reset (resets). Entry case 1
       also fails on it, a WRITE_LINE from a store through its own page
   * - seed 4
     - 101
     - ``drain_seq.sv:203``, tracker entry 7 left out of the miss check
     - caught by entry case 4, the walk started before the fill of entry 7
   * - seed 4
     - 103
     - ``drain_seq.sv:283``, ``device_block`` held at 0
     - caught by entry case 3, as number 7
   * - default
     - 94
     - ``host_tracker.sv:776``, write-back allocation of tracker entry 6 left
       out of ``id_q``
     - proved equivalent by the equivalence checker (register by register,
       scan held off). No case is needed

The entry numbers come from the equivalence checker's witnesses. Entry case
2 sends a WRITE_LINE from the entry a snoop used last for number 94, which
checks a rule of the interface but cannot catch that mutant.

Equivalence proofs
------------------

Before any case was written, every survivor was compared with the original
RTL by the equivalence checker, with ``scan_en`` held at 0 and register by
register (``make mutant-proof``, tools/README.rst, Mutant proofs). Each
proof replaces the mutant select of the probe's ``mutated.v`` by a constant,
for the mutant and for none, and compares the two. The original against
itself gave EQUIVALENT for each of the four draws, and two mutants that the
bench catches (seed 2 number 1, default draw number 91) gave DIFFERENT, so
the rule can fail.

Number 94 of the default draw is EQUIVALENT, decided in 1.9 s within a wall
budget of 1,800 s. Sign-off's own proof had left it undecided in its time.
The other 21 survivors are DIFFERENT, each in 2 to 5 s, and none was
undecided. A register-by-register proof also compares states that reset
can't reach, so DIFFERENT does not mean that a port can show the mutant. The
checker's witness for each one named the register and the state in which the
mutant differs, and the cases above were written to reach that state. For
seed 2 number 4 the witness state (``ACKS`` with ``checked_quiesce`` set) is
not reachable from reset, and a proof from reset (the checker's reset mode,
both resets held for 4 cycles) gave no answer in 857 s. The excerpts are in
tools/logs/mutant_proofs.txt.

Results
-------

.. list-table::
   :header-rows: 1

   * - draw
     - before, all
     - before, control
     - after, all
     - after, control
     - after, folder
   * - default
     - 30 of 30
     - 19 of 20
     - 30 of 30
     - 19 of 20
     - ``build/mutbench/so_default_4``
   * - seed 2
     - 21 of 30 (fail)
     - 19 of 20
     - 28 of 30
     - 20 of 20
     - ``build/mutbench/so_seed2_4``
   * - seed 3
     - 27 of 30
     - 18 of 20
     - 30 of 30
     - 19 of 20
     - ``build/mutbench/so_seed3_4``
   * - seed 4
     - 27 of 30
     - 17 of 20
     - 30 of 30
     - 20 of 20
     - ``build/mutbench/so_seed4_4``

The counts before are those of the probes in ``build/probes/seed2_before``,
``seed3_before`` and ``seed4_before`` and of the default draw of release
1.2. The counts after come from

.. code-block:: text

   signoff run build/mutbench/way_disable_private.toml --only mutants --seed N -j 4 --out build/mutbench/so_seedN_4

on the working tree, where the configuration differs from
``signoff/guadiana_ioc_way_disable.toml`` only in naming the copy that
``make way-src WAY_DIR=build/mutbench/way`` made. Another sign-off was
running when the second batch was ready, so the probes did not read the
shared copy ``build/way_disable/src``. That copy was made again from the
final patch at 09:16 UTC, when no run of ours read it, and it is equal to
the private one.

The seed 2 draw passed three times. With the first batch, before entry case
5, it caught 26 of 30 (``build/mutbench/so_seed2_1``, on the shared copy).
With entry case 5 it caught 27 of 30 (``so_seed2_2``). In the last probe,
sign-off set number 4 aside by its own rule and drew number 31 in its
place, which the bench catches, so the draw reads 28 of 30. Numbers 6 and 23
survive in all three.

The frozen bench passes ``signoff run signoff/guadiana_ioc.toml --only
design,bench -j 2`` (``build/mutbench/so_frozen_4``), and the 1.2 bench
passes design, bench and coverage (``build/mutbench/so_way_4``), with line
and branch coverage at 100 % (938 of 938 lines, 483 of 483 branches). The
workload figures are unchanged at 1,000 hit lines per 1,000 cycles, a load
hit of 5 cycles and a walk of 128 cycles.

Run time
--------

.. list-table::
   :header-rows: 1

   * - bench
     - simulated, 12 runs
     - ``rtl_simulation_s``
     - report
   * - frozen, before (``334ecfd``)
     - 120 us
     - 0.894 s
     - ``build/mutbench/so_frozen_0``
   * - frozen, after
     - 126 us
     - 1.139 s
     - ``build/mutbench/so_frozen_4``
   * - 1.2, before (``334ecfd``)
     - 163 us
     - 1.327 s
     - ``build/mutbench/so_way_0``
   * - 1.2, after
     - 170 us
     - 1.317 s
     - ``build/mutbench/so_way_4``

The simulated time is the sum of the runs' end times and does not depend on
the machine. The new cases add about 5 % to it, nearly all in the last
entry, whose simulation now takes about 32 us of the frozen bench's 126 us.
The wall-clock figure is sign-off's ``rtl_simulation_s``, taken with other
runs sharing the machine, and it varies by a third between runs of the same
bench. Run back to back, the frozen bench gave 1.003 s before and 0.977 s
after (``build/mutbench/so_frozen_0b`` and ``so_frozen_3``), so the change is
within that noise and far from the 40 s allowed. Gatesim was not run, so its
time with the new cases is not known. The frozen bench's watchdog of 60,000
cycles covers a whole simulation, and the last entry takes about 28,000.

Open
----

Numbers 6 and 23 of seed 2 and 98 of seed 3 survive as listed above, and so
does number 4 of seed 2 whenever sign-off draws it. The counters can be
reached only by a much longer run, and numbers 4 and 98 would need an
equivalence proof from reset rather than register by register. Number 94 of
the default draw still counts as a survivor in sign-off's figure, since its
own proofs did not settle it.
