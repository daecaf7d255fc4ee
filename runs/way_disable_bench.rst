Release 1.2 testbench: way disable
==================================

Release 1.2 adds the WAY_DISABLE register at 0x34. Bits 11 to 8 take ways 0
to 3 out of allocation, so that no miss picks them as its victim, while their
lines go on hitting, answering snoops and leaving by write-back or
invalidation as before. A write with all four bits set is ignored, and only
the core reset clears the register. ID reads 0x494F4302. The function is
given in Guadiana-IOC interface, Hits and misses and Registers.

The release is an ECO on the frozen sources. The RTL and the testbench are
two patches, ``eco/way_disable/rtl.patch`` and ``eco/way_disable/tb.patch``,
which ``make way-src`` applies with no fuzz to a copy in
``build/way_disable/src``. The bench patch changes the reference model, the
testbench and the plusargs of ``design.json``. We wrote the cases from the
interface alone and read the RTL patch only afterwards, to plant faults in
copies of it.

Reference model
---------------

The model's victim choice now takes the mask and follows the interface's
four rules. Rule 1 takes the lowest enabled way that is invalid. Rule 2 takes
the pseudo-LRU way among the enabled ways when it is not pending, where the
tree walk is turned to the other half when both ways of the half that bit 0
picks are disabled, and to the other way of the half when the way its bit
picks is disabled. Rule 3 takes the lowest enabled way that is not pending.
Otherwise the miss waits in the queue with everything behind it. With no way
disabled this gives the victim of release 1.1, and the runs of release 1.1
pass on the 1.2 RTL with it.

WAY_DISABLE is a register of the model that a core reset clears and a
register reset leaves alone. A request takes its victim under the value in
force when it was accepted. The interface lets a request accepted before a
write use either value, so the model reports a bench fault whenever the two
values would give that request different victims. The model also counts its
victim decisions by rule, which lets run way_disable show that each kind of
decision really came up.

Three small changes touch the runs of release 1.1. ``ID_VALUE`` is
0x494F4302, and the register checks of run hits read WAY_DISABLE as 0 and
use 0x38 as their unlisted address. The watchdog's limit of 60,000 cycles now
counts from the start of each run in a simulation, since the joined run
below takes about 60,000 cycles in all, 37,000 of them in run way_disable. Sign-off takes at most twelve runs,
so the new run joins the last entry of ``design.json`` as
``+test=model_cases,review_cases,way_disable``.

Run way_disable
---------------

The run is a sequence of named cases. Each prints ``way_disable case NAME:
passed`` or the number of errors it added, and ``+case=NAME`` runs one case
alone. Every case ends with the model's expected host messages all sent and
with HIT_COUNT, MISS_COUNT and WRITEBACK_COUNT equal to the model's, so a
wrong victim shows either as a host message that the model did not expect or
as a hit or miss that differs from it. The model predicts every request of
the run exactly (``exact`` mode), apart from the traffic that the core reset
of wd_core_reset cuts short.

.. list-table::
   :header-rows: 1

   * - case
     - what it checks
   * - wd_register
     - WAY_DISABLE reads 0 out of reset and reads back what is written in
       bits 11 to 8, with every other bit 0. Writes of 0xFFFFFFFF, 0xF00 and
       0xF0F0FFFF leave the previous value. Writes to CONTROL, COUNTER_CLEAR
       and writes to 0x35 and 0x38 leave it alone. ID reads 0x494F4302
   * - wd_masks
     - For each of the 15 allowed masks, one set of its own starts with four
       lines under mask 0, and snoops then remove the line of the lowest
       disabled way and of the highest enabled way. Under the mask, 24 random
       steps (full-line and partial stores, loads, snoops, and load misses
       held pending with misses behind them) run over eight lines of the set,
       then every line is loaded once. The model predicts each hit, miss,
       READ_LINE and WRITE_LINE, and the counters are read after each mask.
       The case fails itself unless the masks together met every rule, an
       invalid disabled way passed over, a steered half, a steered way and a
       miss left waiting
   * - wd_disabled_lines
     - With ways 1 and 2 disabled, their lines hit in 5 cycles, take a store
       hit, answer a snoop (SNOOP_WRITE when dirty, a response when clean)
       and hand a dirty line over to another translation, whose miss then
       takes an enabled way. Six misses in their set never write them back.
       A shootdown's walk and a flush write back their dirty lines
   * - wd_flush_empties
     - WAY_DISABLE, then FLUSH, for masks 0001, 0101 and 1110 on a set of four
       dirty lines. Afterwards k new lines fit in a set with k enabled ways and
       line k+1 writes back exactly one, the lines that stay hit in 5 cycles,
       and each old line of a disabled way misses with one READ_LINE
   * - wd_write_in_flush
     - WAY_DISABLE written while a flush waits for a held WRITE_ACK (STATUS
       still shows the flush after the write). Three stores sent after the
       write are held until the flush ends, and with two ways enabled the
       third writes one line back
   * - wd_write_in_shootdown
     - WAY_DISABLE written while a shootdown waits for the WRITE_ACK of its
       walk. Requests outside the range sent after the write are served
       before the acknowledge, pass over the way the walk emptied because it
       is now disabled, and leave the line of disabled way 0 in place
   * - wd_write_in_realloc
     - The translation table's depth is found first (30). With the table
       full, a new page asks for a reallocation, and WAY_DISABLE is written
       once the drain's walk has read eight sets in a row. The case checks
       that the write began and was acknowledged between the walk's first
       and last tag reads. The waiting request goes to way 0 of an empty set
       under either value, and the lines after it see only ways 0 and 1
   * - wd_entry_release
     - The table is filled with pages of one line each. Misses through the
       last page evict the line of every other page in turn, and a new page
       then takes the freed entry with no walk, first sent right behind the
       evicting miss and then, for the new pages' own lines, once the miss
       has finished. The line of one new page then stays in way 0 while way
       0 is disabled for the misses in its set, so its page keeps its entry,
       and a new page sent right behind a hit on that line causes a walk. A
       walk counts when the case sees 128 tag reads or more
   * - wd_pending_wait
     - With only way 2 enabled and pending on a held fill, a miss to the set
       and a hit behind it wait, while a hit on disabled way 0 issued before
       them is answered. The miss completes only after the fill. The same
       with ways 0 and 3 enabled and both pending, where the later fill frees
       its way first
   * - wd_hit_stream
     - 128 lines in four ways of 32 sets, then ways 0 and 2 disabled. Eight
       isolated load hits take 5 cycles, and a stream of 1,100 load and
       full-line store hits is answered at 1,000 in the first 1,000 cycles.
       The model's exact issue timing checks every latency and
       ``dev_req_ready``
   * - wd_reg_reset
     - A register-port reset alone, with six misses in flight, leaves
       WAY_DISABLE at 0xA00, and a set then holds two new lines before it
       evicts
   * - wd_core_reset
     - A core reset in mid-traffic with ways 0 and 2 disabled and fills
       held. A request offered in the first cycle after it is accepted at
       edge m+3, WAY_DISABLE reads 0 at the first register access, and the
       set then holds four lines before it evicts
   * - wd_reset_integration
     - After a core reset, WAY_DISABLE is written at the first access the
       block takes, which is acknowledged only after the 31-cycle wait, and
       no device request is offered before that. The first misses then take
       ways 2 and 3 only

Each case was seen to fail on a copy of the patched RTL with one fault
made by hand (``scripts/mutants.py`` in ``build/bench_wd``, never committed).
Each copy was built with the bench of ``tb.patch`` and ran the twelve runs
of ``design.json``, and then each case alone with ``+case``. The table gives
one fault for each case and the case's first message.

.. list-table::
   :header-rows: 1

   * - case
     - fault in the copy
     - first message of the case run alone
   * - wd_register
     - writes with [11:8] all ones taken
     - ``WAY_DISABLE after writing ffffffff reads 00000f00, expected 00000e00``
   * - wd_masks
     - tree walk not steered past a fully disabled half
     - ``WRITE_LINE line 000000078f93 tag 1 sent, no message of the line expected``
   * - wd_disabled_lines
     - the walk of a drain skips disabled ways
     - ``shootdown acknowledged with line 00000007c0a1 of its range still dirty``
   * - wd_flush_empties
     - the same
     - ``line 00000007d022, dirty at the flush start, not written back at the flush end``
   * - wd_write_in_flush
     - the register write dropped while a flush runs
     - ``WAY_DISABLE after the flush reads 00000000, expected 00000900``
   * - wd_write_in_shootdown
     - the register write dropped while a shootdown runs
     - ``WAY_DISABLE after the acknowledge reads 00000000, expected 00000300``
   * - wd_write_in_realloc
     - the register write dropped while ``device_block`` is high
     - ``WAY_DISABLE after the drain reads 00000000, expected 00000c00``
   * - wd_entry_release
     - an eviction does not count its line down in the translation table
     - ``a new page right behind the eviction of line 000000072060, its
       page's only line, made 131 tag reads, expected no walk``
   * - wd_pending_wait
     - rule 3 takes a disabled way that is not pending
     - ``WRITE_LINE line 00000007002f tag 2 sent, no message of the line expected``
   * - wd_hit_stream
     - a hit on a disabled way kills the op in P1 behind it
     - ``dev_req_ready 0, the issue timing gives 1``, and 508 hits in the
       1,000 cycles
   * - wd_reg_reset
     - the register port's reset clears WAY_DISABLE
     - ``WAY_DISABLE after the register reset reads 00000000, expected 00000a00``
   * - wd_core_reset
     - the core reset leaves WAY_DISABLE as it was
     - ``WAY_DISABLE at the first access after the core reset reads 00000500, expected 00000000``
   * - wd_reset_integration
     - WAY_DISABLE held at 0 for 40 cycles after a core reset
     - ``WAY_DISABLE after the first write reads 00000000, expected 00000300``

All 25 copies follow, with the runs and the cases that each one failed.
The five faults in the count-down of the translation table follow survivors
90, 101, 105, 106 and 107 of the second draw below, though the copies of 90
and 101 act on every entry where the mutants act on one.

.. list-table::
   :header-rows: 1

   * - fault
     - runs that fail
     - cases that fail alone
   * - rule 1 takes an invalid disabled way (encoder only)
     - the joined run
     - masks, flush_empties, write_in_flush, reg_reset, reset_integration
   * - rule 1 ignores the mask (test and encoder)
     - the joined run
     - masks, disabled_lines, flush_empties, write_in_flush, write_in_shootdown,
       write_in_realloc, reg_reset, reset_integration
   * - walk not steered past a fully disabled half
     - the joined run
     - masks
   * - walk not steered past a disabled way 2 or 3
     - the joined run
     - masks, disabled_lines
   * - walk not steered past a disabled way 0 or 1
     - none
     - none (equivalent, below)
   * - rule 3 takes a disabled way
     - the joined run
     - masks, flush_empties, pending_wait
   * - reset value 0x800
     - workload, hits, misses, fill_error, snoops, shootdown, flush, tag_ecc
       and the joined run
     - register, core_reset
   * - no core reset of the register
     - the joined run
     - core_reset
   * - register-port reset clears it
     - the joined run
     - reg_reset
   * - all-ones write taken
     - the joined run
     - register
   * - [3:0] reads the mask too
     - the joined run
     - register, masks, write_in_flush, write_in_shootdown, write_in_realloc,
       reg_reset, reset_integration
   * - ID left at 0x494F4301
     - hits, resets, random and the joined run
     - register
   * - write dropped during a flush
     - the joined run
     - write_in_flush
   * - write dropped during a shootdown
     - the joined run
     - write_in_shootdown
   * - write dropped while ``device_block`` is high
     - the joined run
     - write_in_flush, write_in_shootdown, write_in_realloc
   * - register held at 0 for 40 cycles after a core reset
     - the joined run
     - reset_integration
   * - no hit on a disabled way
     - the joined run
     - masks, disabled_lines, write_in_shootdown, pending_wait, hit_stream
   * - drain walk skips disabled ways
     - the joined run
     - disabled_lines, flush_empties, write_in_flush
   * - a hit on a disabled way kills the op behind it
     - the joined run
     - disabled_lines, pending_wait, hit_stream
   * - eviction not counted down in the table
     - the joined run
     - entry_release
   * - entry 0 never counted down
     - the joined run
     - entry_release
   * - entry 16 counts the wrong way
     - the joined run
     - entry_release
   * - an entry with one line counts as free whenever the last count-down
       pointer names it
     - realloc and the joined run
     - write_in_shootdown, write_in_realloc, entry_release
   * - no look-ahead for an entry counted down to zero in the cycle before
     - the joined run
     - entry_release
   * - mask ignored by the victim logic
     - the joined run
     - masks and nine more

The copy whose tree walk ignores a disabled way 0 or 1 passes everything,
and it cannot do otherwise. When the walk lands on a disabled way of that
half, the RTL treats the way as pending and falls to rule 3, which takes
the lowest enabled way that is not pending. That is the other way of the
half whenever the steered walk would have taken it, and a pending way leads
to rule 3 either way. The steering term of tree bit 1 in ``tag_path``
therefore changes no output, and a sign-off mutant drawn on it could only
be proved equivalent. The same term for bits 0 and 2 does matter.

The checks that the bench makes of itself were seen to fail as well, on a
scratch copy of the bench with three deliberate mistakes. A WAY_DISABLE
write while a miss waited gave ``bench fault: ID 7, accepted before a
WAY_DISABLE write, has victim way 2 under the old value and 3 under the
new``. A write made 200 cycles after the reallocation's walk gave ``bench
fault, write from cycle 1575 to 1618, walk from 1366 to 1493``. A clean
line in a set before its capacity check gave ``bench fault, way 1 of set 50
holds a clean line``. While the run was being written, the masks of
wd_masks first went to bits 3 to 0, and the case's own count failed with
``the walks left a kind of victim decision untried``.

Runs
----

Everything below was run on the frozen base files, which are the same at
2131285 and 4d9dfc7, with ``eco/way_disable/rtl.patch`` as committed in
b58671d (sha256 81946bb2...) and the working tree's
``eco/way_disable/tb.patch`` (sha256 40fbd6e6...), applied by ``make
way-src``, in Verilator 5.046 and sign-off 1.6d.

``make way-bench`` builds the copy's bench into ``build/way_disable/tb`` and
runs the thirteen runs of ``make bench`` and run way_disable, each in a
simulation of its own. It was run into ``build/bench_wd/way`` with
``WAY_DIR``. From an empty folder the copy and the build took 57 s on two
jobs, and all fourteen runs passed in 2.34 s. The same target on the six copies of the proposed faults below
failed run way_disable and exited with an error.

Sign-off's function checks ran from the root, with nothing else of ours
running::

  signoff run signoff/guadiana_ioc_way_disable.toml --only bench,coverage,mutants -j 4 --out build/bench_wd/so_6

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - bench
     - PASS, 16 of 16 items, all twelve runs
     - 98 s
   * - coverage
     - PASS, lines 100% (938 of 938), branches 100% (483 of 483)
     - 99 s
   * - mutants
     - PASS, 30 of 30 over all modules (one more proved equivalent), 19 of
       20 in control logic
     - 325 s
   * - the three together
     - SIGNOFF PARTIAL, as ``--only`` gives
     - 328 s wall clock

Sign-off runs the three checks side by side, so the wall clock is about that
of the mutants. A run of the same command before case wd_entry_release was
written (``--out build/bench_wd/so_1``) took 66, 66 and 266 s and 268 s in
all. The two differ by the new case and by what else the shared machine was
running. Release 1.1 had 930 lines and 475 branches (run record Testbench
coverage and mutants), and ``coverage/uncovered.txt`` is empty again.

The bench's figures come from run workload on the 1.2 RTL with every way
enabled, and equal those of release 1.1. Run way_disable gives the same
rates with ways 0 and 2 disabled.

.. list-table::
   :header-rows: 1

   * - figure
     - run workload, all ways enabled
     - case wd_hit_stream, ways 0 and 2 disabled
   * - hits answered in 1,000 cycles
     - 1000
     - 1000
   * - load hit, acceptance to sampled response
     - 5 cycles
     - 5 cycles
   * - walk of a flush of the empty cache
     - 128 cycles
     - not measured

``signoff run ... --only design -j 4 --out build/bench_wd/so_8`` passes 14
of 14 items in 32 s, so the patched ``design.json`` and bench keep to
sign-off's forms with the joined entry.

Mutants on the new code
-----------------------

Sign-off draws its mutants from the text of every expression over all
modules, and the way-disable logic is a dozen expressions in a design of
thousands. The default draw puts one mutant on it, number 102 in the
control draw (``access_valid & access_write`` stuck at 1 in the WAY_DISABLE
write decode of ``csr_block``), which the joined run catches. Its one
survivor, 94 in ``host_tracker``, is the survivor of release 1.1, which
changes nothing at the ports (run record Testbench coverage and mutants,
Survivor).

A second draw, with ``--seed 2``, put no mutant on the new code either. Its
survivors all lie in code that release 1.2 leaves as it was, and five of
them (90, 101, 105, 106 and 107) are in the live-line count-down of the
translation table. The hand-made copy with no count-down on an eviction
passes every run of release 1.1, so no run of that release looks at an entry
that an eviction has emptied. Case wd_entry_release was written for them,
and the same draw was repeated with it.

.. list-table::
   :header-rows: 1

   * - ``--seed 2``
     - all modules
     - control logic
     - time
   * - before wd_entry_release (``--out build/bench_wd/so_3``)
     - 22 of 30, FAIL (bar 26)
     - 16 of 20
     - 430 s
   * - with it (``--out build/bench_wd/so_7``)
     - 21 of 30, FAIL (bar 26)
     - 19 of 20
     - 418 s

The new case catches 101, 105, 106 and 107. Number 90 still survives. It
makes entry 8 alone count as free with one line left whenever the last
count-down pointer names it, and the case sets that trap on one entry only,
whichever the page of set 32 holds. The count over all modules fell by one
because mutant 4 (``state == STATE_QUIESCE`` in ``drain_seq``), set aside
by sign-off in the first run as changing only a RAM's idle pins, stayed a
survivor in the second. It passed every run both times. The other eight
survivors over all modules (0, 6, 17, 18, 19, 23, 24 and 26) are in the
table's valid bits and range match, the event counters' bits 18 and 20,
the tracker and the correction slot. We have not written tests for them,
and they are open.

No key of the configuration steers the draw to a module or a line, so the
new code is reached with certainty only through faults planted on purpose.
The six patches in ``build/bench_wd/faults`` change lines of
``eco/way_disable/rtl.patch`` itself, each with a first line that says
``deliberate test bug``. Each applies with no fuzz, and ``make way-bench``
fails run way_disable on each. They cover rule 1, rule 3, both steering
terms that matter, the all-ones write and the core reset.

Not run
-------

The gate-level runs, the faults check and the other groups of sign-off were
not run. The bench was not run in the project's other simulator, and the
random run was run with seed 1 only. The fault patches are not part of the
configuration, so no sign-off run has used them. No case fails on the
patched RTL, and the run record lists no miss.
