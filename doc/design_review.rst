Guadiana-IOC design review
==========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below has a concrete failing case,
and each fix is now part of Guadiana-IOC specification. The last column names
the bench run or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A store miss with a dirty victim reads the victim at P3 and writes at
       P4 while a load one slot behind reads the same data group at its P3.
       A merging fill does the same.
     - high
     - An op that uses its group at P3 and P4 keeps the next slot empty.
       Partial stores and merging fills do it at issue, and a store miss
       cancels the op in P1 at its P2 decision.
     - bench run test=hits, bench run test=misses
   * - R2
     - A snoop clears a clean line's valid bit one cycle after a store hit
       read it as valid, so the store writes an invalid way. A load behind a
       store hit reads the line as clean and evicts it without a write-back.
     - high
     - The vectors are read at P2, and every change is made at the end of P2
       by the op that decides it.
     - bench run test=hits
   * - R3
     - A fill issues one slot behind a full-line store to the same pending
       line, sees an empty mask and writes the host's line over the store
       without setting dirty.
     - high
     - A store records its mask at its P2 decision, and a fill is not issued
       while a device op to its line is in P1 to P3.
     - bench run test=misses
   * - R4
     - Two requests to new pages one slot apart take the same free entry. A
       request in a shootdown's range is between lookup and decision at the
       acceptance, so the match vector misses its entry. A store during a
       flush allocates under an entry the flush then frees.
     - high
     - An entry is written and counted live at the taker's P2, with a compare
       against the entry taken by the op ahead. Matched entries are never
       taken. The match vector is formed when the walk starts. A flush holds
       every device request until it ends.
     - bench run test=shootdown, bench run test=realloc
   * - R5
     - A fill for tag 0 sent before a core reset returns after it and is
       taken as the fill of a new miss with tag 0.
     - high
     - The core reset is applied with the host link, fabric and shootdown
       source resets, as an integration rule. Responses for tags that are not
       outstanding are dropped and counted.
     - bench run test=resets
   * - R6
     - A double-bit error on a pending way frees the way, a new miss takes it
       and the old fill lands in it. A stuck bit gives a single-bit error on
       every read, so correction and reissue repeat for ever.
     - high
     - A pending way's word is rebuilt from its tracker entry. Other
       double-bit errors invalidate without touching a counter and are
       logged. The last corrected word is kept and used while it matches, so
       an op completes after at most one correction.
     - bench run test=tag_ecc
   * - R7
     - A FILL with ``host_rsp_error`` set is installed as a good line and
       returned as good data.
     - medium
     - The load gets HOST_ERROR, the line stays invalid, and merged store
       bytes are logged and counted as lost.
     - bench run test=fill_error
   * - R8
     - A load misses on a line whose write-back is still buffered, and its
       READ_LINE reaches the host before the WRITE_LINE. A shootdown is
       acknowledged while an earlier eviction of a dirty line in its range is
       unacknowledged.
     - medium
     - A device miss waits for the WRITE_ACK of a write-back of its line. The
       shootdown acknowledge also waits for every write-back outstanding at
       its acceptance.
     - bench run test=misses, bench run test=shootdown
   * - R9
     - With bypass only into an empty queue, the second request of a stream
       issues a cycle late, its load hit takes 6 cycles and ready drops one
       cycle in five.
     - high
     - Bypass whenever no earlier request waits, and free an entry when its
       op enters P3. A hit stream then holds three entries.
     - bench run test=hits, bench run test=workload (``hit_lines_per_kcycle``
       and ``load_hit_cycles``)
   * - R10
     - The drain loop through the tag SRAM needs 240 ps of derated clock to
       output, 50 ps of setup, hold buffers on the address pins and about
       645 ps of logic, which leaves no room for the 80 ps placement margin.
     - high
     - The walk reads from a set counter, registers the tag words with their
       syndromes, and closes the one-cycle decision loop register to
       register, stepping back when a set needs more cycles.
     - the placement and route runs of 034f1e4 (run records Stage margins
       and Committed RTL with 30 translation entries)
   * - R11
     - A walk that reads one set per cycle spans 129 cycles from its first
       read to its last decision, above the limit of 128.
     - medium
     - The figure counts from the first tag read to the last, inclusive,
       which is 128 at one set per cycle.
     - bench run test=workload (``drain_walk_cycles``), bench run test=flush

Protocol model findings
-----------------------

The Murphi models of the host protocol and of the pipeline found five more
faults in the plan after the review (Guadiana-IOC protocol models). Each
failing case below is the model's counterexample, and each is a directed case
of the testbench named after it. M1 widens the fix of R8. None of these
changes has been through a review of its own.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - A load outside a shootdown's range evicts a dirty line inside it after
       the acceptance and before the walk reaches its set. The walk doesn't
       find the line, and the acknowledge goes out before the eviction's
       WRITE_ACK.
     - high
     - Every write-back in the tracker at acceptance, or allocated from then
       until the walk ends, is waited for by the acknowledge. A flush does
       the same from its write.
     - host protocol model (``make model``), bench run test=model_cases
       (``model_shootdown_eviction``)
   * - M2
     - A snoop to an invalid line is answered MISS, then a load miss to the
       line sends READ_LINE. The host serves the READ_LINE before it takes
       the MISS, and the line is installed with its data from before the
       host's write.
     - high
     - Integration rule: snoop responses and host request messages reach the
       host in the order in which they leave the block. On the block's side
       the fix of M5 holds the READ_LINE until the snoop's answer has been
       sent.
     - host protocol model, whose counterexample came from a variant with
       an independent snoop response channel, bench run test=model_cases
       (``model_snoop_response_order``)
   * - M3
     - A fill is cancelled by a single-bit tag error on another way of its
       set. The arbiter issues the fill again ahead of the correction, so it
       meets the same error on every try and the miss never completes.
     - high
     - The arbiter order is correction, fill, snoop, drain walk, device
       queue.
     - pipeline model (``make model``), bench run test=model_cases
       (``model_fill_correction_order``)
   * - M4
     - After a correction, a pointer change by a store hit through another
       page rewrites the same way, and the corrected-word register keeps
       matching with the old word. P2 then decides from the old tag, and the
       old entry's live-line counter goes below zero.
     - high
     - Every tag write to the register's set and way also loads the register
       with the new word.
     - pipeline model, bench run test=model_cases
       (``model_corrected_word_stale``)
   * - M5
     - A snoop hits a dirty line and a load to the line one slot behind
       misses at its P2. Its READ_LINE can reach the host before the snoop's
       SNOOP_WRITE, and the host answers with the old data.
     - high
     - A device miss waits in the queue while a snoop to its line is in the
       tracker, as it waits for a write-back's WRITE_ACK.
     - pipeline model, bench run test=model_cases
       (``model_read_after_snoop_write``)

With every fix in place, both models run without error in ``make model``, as
recorded in Guadiana-IOC protocol models, Results.

Second review of the plan
-------------------------

A second reading of the plan against the requirements gave six more cases.
Each one holds for the plan as written. Four had already been closed in the
specification by the findings above or by the RTL, and two needed new rules
(R13 and R16). Each case is a directed case of bench run test=review_cases.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R12
     - A snoop clears a clean line and its CLEAN answer waits on
       ``host_snp_rsp_ready``. A load of the line misses behind it, and its
       READ_LINE fetches the old data, which stays valid after the host's
       write. The same holds for a READ_LINE passing a SNOOP_WRITE.
     - high
     - Already closed by M5. A miss waits while a snoop of its line is in
       the tracker, and the snoop stays there until its answer or its
       SNOOP_WRITE has transferred.
     - bench run test=review_cases (case 1)
   * - R13
     - A store held by a shootdown is released after the acknowledge with the
       physical page of the removed translation, and writes a page that
       software may already have given to another process.
     - high
     - Every request inside the range that is held by the shootdown, or
       accepted up to the acknowledge edge, is answered RETRANSLATE after the
       acknowledge and never touches the cache. A stale bit in each queue
       entry marks it.
     - bench run test=review_cases (case 2), bench run test=shootdown
   * - R14
     - A dirty line of the range is evicted after the acceptance by a miss
       outside the range, and the acknowledge does not wait for its
       WRITE_ACK. A walk's write-back that a snoop turns into a SNOOP_WRITE
       never gets a WRITE_ACK, so an acknowledge that waits for one hangs.
     - high
     - Already closed by M1. The acknowledge waits for every write-back in
       the tracker from acceptance to the end of the walk, and a converted
       one is done when its SNOOP_WRITE transfers.
     - bench run test=review_cases (case 3)
   * - R15
     - The walk decides a set one stage after the other ops. A snoop in P2
       in that cycle reads the same vector bits, and both send the same dirty
       line, so the walk's WRITE_LINE overwrites the host's newer data.
     - high
     - The drain decision gives way to a snoop in P2, or to any op in P2 on
       its set, and the set is read again. The RTL had this rule, and the
       specification now states it (The walk).
     - bench run test=review_cases (case 4)
   * - R16
     - A store through a second translation hits a line made dirty through
       the first and moves its pointer. A shootdown of the first translation
       then finds nothing, and its bytes stay in the cache past the
       acknowledge.
     - high
     - A pointer moves only on a clean line. A store through another
       translation hands a dirty line over by writing it back first, and then
       misses. On a pending line it waits for the fill.
     - bench run test=review_cases (case 5)
   * - R17
     - The corrected-word register keeps tag A after its way is reallocated
       to tag B, so P2 decides from A. Loads of A hit B's data, and stores
       to A corrupt B.
     - high
     - Already closed by M4. Every tag write to the register's set and way
       loads the register with the new word.
     - bench run test=review_cases (case 6)

The changes for R13 and R16, the registered tracker release and the walk's
give-way rule were then reviewed in the same way by reading, and the
pipeline model was extended with the shootdown, the stale mark and the
hand-over (Guadiana-IOC protocol models). The review found two more cases.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R18
     - During a shootdown walk the host sends a snoop every four cycles. The
       walk's decision gives way to each snoop in P2, reads the set again,
       and the next snoop lands in P2 at the repeated decision. The walk
       never ends, and with it the acknowledge and the device port wait.
     - high
     - After a give-way, the slot behind the walk's next read takes no
       correction, fill or snoop, so each set gives way at most once.
     - bench run test=review_cases (snoop stream during a walk)
   * - R19
     - A snoop turns a hand-over's buffered write-back into its SNOOP_WRITE.
       No WRITE_LINE or WRITE_ACK follows, while the interface promised a
       WRITE_LINE and a wait for its WRITE_ACK.
     - low
     - The interface names the SNOOP_WRITE as the other outcome and the
       store's wait for it to transfer. The RTL already did this.
     - pipeline model, bench run test=review_cases (case 5)

Way disable (release 1.2)
-------------------------

The change plan for the WAY_DISABLE register was read by one reviewer who had
only the requirements, the original plan, the change plan and the block as
released in 1.1. The victim rules, the all-ones rule and the write-then-FLUSH
procedure held in every case worked (one to three ways disabled, back-to-back
misses in one set, pending ways, writes during a flush, a shootdown or a
reallocation drain, tag errors on a disabled way). The four findings below
are in the ECO mechanics and in the use of the register. The bench cases are
cases of bench run test=way_disable on the patched RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - The patched RTL resynthesizes flat and shares only register names
       with the routed 1.1 netlist. The victim way and its found flag reach
       the valid, dirty and pseudo-LRU vectors, the translation counters, the
       tracker and the queue, so a difference taken at the registers is
       thousands of flops whose cones run back to the tag SRAMs, and most of
       P2 would be placed again.
     - high
     - The layout change is a netlist patch inside the register block and
       the victim cone: the new flops, the decode and read-back, and mask
       gates on the four invalid terms, the four open terms and the
       pseudo-LRU select. It is proved equal to the resynthesized netlist and
       to the patched RTL, and the cells added are held by a sign-off goal.
     - ``make way-eq-netlist``, ``make way-eq``, sign-off of
       guadiana_ioc_way_disable (frozen, goals, equiv, rtl), run record Way
       disable ECO
   * - W2
     - A field at [3:0] needs ``csr_wdata[3]``, which 1.1 never reads. It has
       no flop and no port buffer and enters at the south-west corner, 100 um
       from the register port: a new reg_clk flop, about 20 fF of new pin net
       (a model error up to 15.8 ps against the 2 ps bar), and a scan hop from
       a reg_clk flop into a core chain that misses hold by about 120 ps at
       FF.
     - high
     - The field sits at [11:8], which the register port already captures
       for CONTROL. No port, port buffer or register-port flop changes.
     - bench run test=way_disable (wd_register), sign-off of
       guadiana_ioc_way_disable (frozen pins), ``make views-check`` on the
       level
   * - W3
     - Placed by distance, the new flops land among clock-gated tracker
       entries. On a leaf behind another register's clock gate, a write
       outside that gate's enable is lost. A splice into the nearest chain
       beside flops of another leaf makes a cross-leaf hop that needs hold
       buffers, with FF hold at +8.1 ps.
     - medium
     - The flops are scan flops on an ungated core-clock leaf of the register
       block, each holding its value through a multiplexer, and the chain is
       spliced between two flops of that leaf. Hold is judged at FF in both
       modes in the ECO script and repaired there.
     - ``make scan-check`` on the level, bench run test=way_disable
       (wd_register, wd_core_reset), sign-off of guadiana_ioc_way_disable
       (slack, clocks)
   * - W4
     - A core reset clears the mask. A full-line store in the first cycle
       after reset misses into way 0, the failed tag macro, before a register
       access is possible. Its double-bit error later drops an acknowledged
       store, and with a failed data macro a later FLUSH writes the corrupt
       line to the host.
     - medium
     - An integration rule: after every core reset, a part that needs ways
       disabled gets no device request until its WAY_DISABLE write is
       acknowledged (Guadiana-IOC integration notes, Way disable).
     - bench run test=way_disable (wd_reset_integration, wd_core_reset)

Writing the bench showed one more property of the rules, which needs no fix.
Steering the tree past a disabled way of ways 0 and 1 never changes a
victim: the walk would land on the disabled way, which counts as pending,
and rule 3 then takes the lowest enabled way that is not pending, which is
the other way of that pair whenever the steered walk would have taken it. A
copy of the RTL without that steering passes every run, so a mutant there
can't be caught (runs/way_disable_bench). Steering within ways 2 and 3 and
between the pairs does change victims, and the bench checks it.

Scan enable timing and mutant draws (release 1.2.1)
---------------------------------------------------

The change plan that times ``scan_en`` in the shift mode was read by one
reviewer who had the requirements, the original plan, the change plan, the
block's constraints and sign-off configuration as released in 1.2, and
sign-off's own documentation. The five findings below are in the scan
enable part.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - An input delay on ``scan_en`` against one clock can't be signed off.
       At 4.0 ns against ``core_clk``, its paths to the 65 ``reg_clk`` flops
       of chain 16 fall under the 1.0 ns register-port bound and miss. A
       false path between the clocks through the port removes the bound,
       which the constrained check fails, and its reason (clocks stopped)
       contradicts a budget that lets the chip change it between edges.
     - high
     - In ``shift``, ``scan_en`` is an asynchronous input like the reset
       pins: a 1.0 ns settle bound without clock latency and no hold check,
       under the rule that it changes only while both clocks are stopped.
     - sign-off of guadiana_ioc_way_disable (sdc, constrained, exceptions,
       slack, electrical), ``make scan-enable-check``
   * - S2
     - The crossing entries don't cover a live ``scan_en``. It would be an
       unnamed asynchronous input of ``shift``, and it selects the scan
       multiplexer of every synchroniser's first stage.
     - high
     - ``shift`` has its own crossing entries, with ``scan_en`` as a static
       input and its reason. Sign-off's crossing search holds ``scan_en``
       and the scan inputs at 0, as ``[[inserted]]`` says, so it found no
       crossing through a scan multiplexer and asked for no ``gated_by``.
     - sign-off of guadiana_ioc_way_disable (crossings, 11 items with the
       shift entries)
   * - S3
     - The way-disable ECO reads the shift constraints and judges hold in
       both modes, so a changed constraint could add a hold buffer to the
       released layout, and nothing compared the rebuilt 1.2 layout with its
       release.
     - medium
     - The 1.2 manifest is kept as its own file, and ``make signoff`` checks
       the DEF, GDS and both netlists of the rebuilt ECO against it. The ECO
       reads the new constraints and rebuilds the same layout.
     - ``make way-final-check``, run record Release 1.2.1
   * - S4
     - The views check keys model figures by port and arc, not by clock, so
       an optimistic arc to one clock can hide behind a larger arc to the
       other.
     - medium
     - The shift models carry no ``scan_en`` arc, and the views check
       compares a port with arcs to two clocks clock by clock.
     - ``make views-check``, run record Shift models with scan enable free
   * - S5
     - Two statements of the change plan are false for this design:
       ``reg_clk`` has no clock gate, and the placement constraints time
       ``scan_en`` against ``core_clk`` at 457 ps (40% of the functional
       period), not at the shift budget.
     - low
     - Both are stated correctly in the constraints' comments and in
       Guadiana-IOC integration notes, Scan.
     - reading

The reading found no fault in the mutant part of the plan. Sign-off's draw
stays as configured, and the bench is judged on three more draws of the same
size (``--seed`` 2, 3 and 4), where every survivor needs a bench case, a
completed equivalence proof or a stated reason. The table gives the answer
for each survivor of the four draws (run record Mutant draws). The cases are
directed cases of bench run test=model_cases,review_cases unless another run
is named.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - draw and number
     - mutant
     - answer
   * - default 94
     - write-back allocation left out of tracker entry 6's ID load
     - proved equivalent, register by register with scan held off
   * - seed 2: 0, 18, 90; seed 3: 3, 27; seed 4: 5
     - translation entries kept valid, copied, or freed with a live line
     - entry case 1
   * - seed 2: 17, 24, 26; seed 3: 97
     - tracker release, snoop match, fill retry and snoop-ready timing of
       particular entries
     - entry case 2
   * - seed 4: 7, 103
     - device requests let through a drain's quiesce
     - entry case 3
   * - seed 4: 101
     - tracker entry 7 left out of a shootdown's miss check
     - entry case 4
   * - seed 2: 19
     - a tag correction written over a newer fill
     - entry case 5
   * - seed 3: 26; seed 4: 92
     - live-line count wrong after a core reset or on a pending increment
     - table check after a core reset (bench run test=resets)
   * - seed 4: 20
     - a rebuilt tag word taking another tracker entry's address
     - rebuilt pending word check (bench run test=tag_ecc)
   * - seed 2: 6, 23
     - bit 20 of MISS_COUNT and bit 18 of CORRECTED_COUNT held at 0
     - open: a million misses or 262,144 corrections without a clear, far
       beyond the bench's time
   * - seed 2: 4
     - QUIESCE compare of the drain's start, differing only in ACKS
     - open: ACKS follows WALK only, so the state is unreachable, but a proof
       from reset gave no answer
   * - seed 3: 98
     - a reallocation releasing its victim entry during the walk
     - open: device issue is held for the whole walk, and no port was found
       that shows the early release

Power recovery (release 1.3)
----------------------------

The change plan for release 1.3 was read by one reviewer with the
requirements, the earlier plans, the block as released (RTL, constraints,
flow hooks, bench models, run records), sign-off's documentation and the
macros' Liberty. The power arithmetic held, and so did the function with a
gate enable equal to ``ce_in``. The five findings were in the layout, the
gate cell, one gate enable and the planted faults.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The 1.0 clock hooks take each SRAM ``clk`` pin off its net before the
       tree and hang it on a new leaf buffer after, never through a gate. The
       twelve gates would drive nothing, and every macro would be clocked on
       every edge, while bench, gate-level simulation and equivalence pass.
     - high
     - The 1.3 clock hooks take each macro gate's ``CLK`` pin off the net
       before the tree and hang it where the leaf buffer stood, on the same
       parent net, and leave the net from the gate to the macro alone. The
       1.0 flow's files are unchanged.
     - the layout check's macro clock driver item on the tree's and the
       routed DEF (``make lp-pnr-check``), seen to fail on a copy with one
       SRAM on a leaf buffer (``make lp-pnr-check-damaged``); sign-off's
       power goal
   * - P2
     - An ``ICGx1`` into the 25 fF macro clock pin gives about 357 ps of slew
       at SS, past the limit and the macro's tables, and moves the macro
       clocks 100 to 120 ps later, which would cost the P2 tag paths their
       slack and the SRAM inputs many hold buffers.
     - high
     - The macro gate is an ``ICGx8DC_ASAP7_75t_R`` in a wrapper of its own,
       in place of the leaf buffer. The specification budgets the SRAM clock
       latency against the P2 tag paths and the macro input hold (Guadiana-IOC
       specification, SRAM clock latency).
     - sign-off's electrical and slack checks and the clock report of the
       1.3 run (run record Release 1.3 layout flow)
   * - P3
     - A data gate enable taken from ``ce_in`` would come out of the drain
       decision loop for a walk's write-back and put every op's group select
       on that loop.
     - medium
     - Both data groups are opened for a walk op in P3, from P3 flops, and
       ``ce_in`` stays exact.
     - ``macro_gates.patch``; the proof of the 1.3 netlist against the 1.2
       RTL (``make lp-eq-rtl``), which fails when a gate is shut while its
       ``ce_in`` is high; the workload's access counts (run record RTL of
       release 1.3)
   * - P4
     - The tag model counts reads on any way, and the flush run's dirty lines
       sit in ways 0 and 1, so a gate fault on way 2 or 3 alone may pass
       every bench run.
     - medium
     - The tag gate fault closes the way 0 gate during the walk, and each
       fault was run against the locked bench before the level listed it.
     - run record RTL of release 1.3: the merge fault fails 14 of 14 runs,
       the walk fault 13 of 14; sign-off's faults check
   * - P5
     - Placement times ideal clocks, so the gated macros would show no gate
       delay, and the P2 tag paths would lose it in one step at the clock
       tree checkpoint.
     - medium
     - ``constraints/flow_low_power.sdc`` gives the macro clock pins the
       latency over the register mean that the tree gives them, derived
       from the 1.0 tree and Liberty (10 ps for tags, 29 ps for data).
     - stage margins of the 1.3 run (run record Release 1.3 layout flow)

Results
-------

Every bench run named in the tables passes on commit c881134 in sign-off's
bench check (Verilator), and so do the other runs of the testbench: thirteen
runs, none failing. The five directed cases of M1 to M5 each report that they
ran, in bench run test=model_cases, and the cases of R12 to R19 in bench run
test=review_cases. The record Bench coverage and mutants names the bad input
on which each of those cases failed, and the few checks inside them that no
bad input has tripped yet. The workload run printed the figures of R9 and
R11 at their limits:

.. code-block:: text

   FIGURE hit_lines_per_kcycle 1000
   FIGURE load_hit_cycles 5
   FIGURE drain_walk_cycles 128

The figures for R10 come from the layout of 034f1e4 under the constraints
that time ``scan_en`` per domain. The walk's decision loop is not among the paths that
limit ``core_clk`` at any checkpoint (those start at ``host_snp_rsp_ready``
or ``u_pipe_ctrl.p2_line``), so every path of the loop has at least the
block's worst slack:

.. list-table::
   :header-rows: 1

   * - checkpoint
     - margin
     - worst setup slack
   * - after placement
     - 80 ps
     - +68.4 ps
   * - after clock tree
     - 50 ps
     - +54.7 ps
   * - after global route
     - 25 ps
     - +38.6 ps
   * - after detailed route (OpenRCX)
     - 0 ps
     - +55.1 ps
   * - sign-off's slack check on the routed DEF
     - 0 ps
     - +57.4 ps

The placement figure misses its margin by 11.6 ps on the snoop-response ready
path, so these runs show the loop at +68.4 ps or better after placement
without showing that it meets 80 ps, and the loop's own slack was not
reported. The RTL has changed since 034f1e4 (cd024fb to eba81f9: the drain
sequencer's choice and quiesce, the pipeline's holds, the tracker's snoop
match and the pointer-move tag write), though not in the decision loop, and
that RTL has not been through the flow.

