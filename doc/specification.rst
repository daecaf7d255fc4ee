Guadiana-IOC specification
==========================

Guadiana-IOC is the I/O translation and coherency cache between the
accelerator fabric and the host link layer. It is a 32 KB, 4-way, physically
indexed and tagged cache of 64-byte lines on ASAP7, clocked at 875 MHz
(1,142.857 ps) at the slow corner (SS, 0.63 V, 100 C). Device stores are
written back, and host writes invalidate through snoops. One hit, a 64-byte
load or a full-line store, completes every cycle. That is 64 bytes at
875 MHz, or 56 GB/s, which is the link's payload rate and the reason for the
clock. The block is built flat as one level, ``guadiana_ioc``, with twelve
SRAM macros and about 50,000 standard cells.

What the ports and registers do is specified in Guadiana-IOC interface, and
this document does not repeat it. Here we explain how the block is built to
behave that way, and derive its sizes and margins.

Addresses and memories
----------------------

Physical addresses are 52 bits, and every request names a whole line
(``addr[51:6]``). 32 KB in 4 ways of 64-byte lines gives 128 sets.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - width
   * - line offset (not carried)
     - [5:0]
     - 6
   * - set index
     - [12:6]
     - 7 (128 sets)
   * - tag
     - [51:13]
     - 39
   * - virtual page number (57-bit virtual addresses, 4 KB pages)
     - 
     - 45
   * - PASID
     - 
     - 20

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - organisation
   * - tag banks
     - ``fakeram7_128x64``
     - 4
     - one per way, one 64-bit word per set
   * - data banks
     - ``fakeram_256x128``
     - 8
     - two groups of four. Group 0 holds ways 0 and 1, group 1 holds ways 2
       and 3. Macro k of a group holds bytes 16k to 16k+15 of a line, at
       word address {way bit 0, set}

Each way of a group takes 128 sets of 16 bytes per macro, so two ways fill
the 256 words exactly. A line read takes one word from each of the four
macros of its group, in the same cycle.

A tag word holds the tag (39 bits), a pending bit, a dirty bit, the 5-bit
translation pointer and 7 SEC-DED check bits over those 46 bits. The upper 11
bits are written as zero and ignored. Line presence is kept in flops rather
than in the tag word: a 512-bit valid vector, a 512-bit dirty vector and a
3-bit tree pseudo-LRU for each set. A line is dirty when its tag dirty bit or
its dirty-vector bit is set.

Keeping presence in flops buys three things. A store hit to a clean line sets
its vector bit, so hits never write the tag banks. Invalidation clears the
valid bit, so snoops and drains never write them either. And a core reset
clears the vectors, so the banks need no initialisation and may power up with
any content.

The macros are single-ported and have no write mask. Every tag write
therefore holds the tag banks for one cycle, and a partial store reads its
line, merges by byte lane (as in the LEON3 MMU data cache (GRLIB)) and writes
it back over two consecutive cycles.

The SRAMs are reached only through the wrappers ``tag_bank`` and
``data_bank``. The kit has no simulation model for ``fakeram7_128x64``, and its
model of ``fakeram_256x128`` ORs written data into the word, so the project
keeps its own behavioural models of both in ``tb/models``.

Units
-----

Every unit is one module in ``rtl/`` under its own name.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - device port
     - ``dev_port``
     - four-entry request queue with bypass, response register
   * - pipeline control
     - ``pipe_ctrl``
     - issue arbiter, stage valid and cancel, hazard checks
   * - tag path
     - ``tag_path``
     - tag bank addressing, compare, way select, SEC-DED check and
       correction register, valid, dirty and LRU vectors
   * - data path
     - ``data_slice`` (four)
     - one slice per 16-byte segment with its two data macros: store merge,
       write data select, read data select, its segment of the write-back
       buffers
   * - translation table
     - ``xlat_table``
     - ``XLAT_ENTRIES`` entries of {valid, PASID, page}, live-line counters,
       lookup and shootdown range match
   * - drain sequencer
     - ``drain_seq``
     - the walk for shootdowns, reallocation and flush
   * - host tracker
     - ``host_tracker``
     - eight entries for misses, write-backs and snoops, fill buffers, host
       channel registers
   * - register block
     - ``csr_block``
     - registers and counters in the core domain
   * - register port
     - ``csr_port``
     - the four-phase handshake on ``reg_clk`` and its crossing into the core
   * - wrappers
     - ``clock_gate``, ``sync_2ff``, ``tag_bank``, ``data_bank``
     - ICG cells with test enable, two-flop synchronisers, SRAMs

Pipeline
--------

All work passes through one pipeline of four stages, so the tag banks, each
data group and the response register have exactly one user in any cycle.

.. list-table::
   :header-rows: 1

   * - stage
     - cycle after acceptance
     - work
   * - P1
     - 1
     - tag bank address and read, translation lookup, tracker address match,
       shootdown range check of a device request
   * - P2
     - 2
     - tag compare and way select, with the SEC-DED syndrome beside them.
       Valid, dirty and LRU read and update. Hit, miss, hazard and cancel
       decisions
   * - P3
     - 3
     - data group access (a read, or the write of a full line). Tag write
       when the op needs one
   * - P4
     - 4
     - read data into the response register or a write-back buffer. Second
       cycle of a partial-store or fill merge

The issue arbiter picks, in order, an ECC correction, a fill, a snoop, the
drain walk and then the device queue. The correction must go first. The op
whose tag error asked for it is cancelled and issued again from its source,
and if that source came first it would meet the same error on every try while
the correction never ran. A device request accepted at edge 0 is written into
the queue and, when no earlier accepted request waits, straight into P1 from
the pins at the same edge. A queue entry is freed when its request enters P3,
because an op can be cancelled only in P1 and P2. With a registered
``dev_req_ready`` that means "an entry is free", four entries carry one
request per cycle, because a stream of hits holds at most three. Bypass only
into an empty queue would cost the second request of every stream a cycle
(Guadiana-IOC design review, R9).

The valid, dirty and LRU vectors are read in P2, and every change to them
(hit, store, snoop, walk, allocation, fill) is made at the end of P2 by the op
that decides it. The op behind reads the new value. A cancelled op changes
nothing.

For timing, the row of each vector that P2 will read is taken at the end of
P1 from the vectors' next value, which already holds the changes made at
that edge by the op in P2 and by the walk's decision. P2 therefore sees the
same bits as a read in P2 would, but starts from flops instead of a 128-way
mux. The correction register's set and way match is registered the same way.

A tag write at P3 takes the tag banks, so the op in P1 in that cycle is
cancelled and issued again from its source (queue, fill buffer, snoop entry
or walk). An op in P2 whose set matches a P3 tag write is cancelled the same
way, because it read the word before the write. Device requests keep their
order, so cancelling one cancels every younger device request in the pipeline
and the queue issues again from the oldest. The only tag writes are line
allocation, fill completion, a pointer move on a store hit through another
translation, and ECC correction.

An op that uses its data group at P4 as well as at P3 keeps the following
slot empty, so a group never sees two accesses in one cycle. The arbiter
knows at issue only that a store is partial and that a fill merges, so it
leaves the slot behind every partial store and every merging fill empty. A
partial store that turns out to miss into a clean or invalid victim writes
its bytes at P3 in one cycle, and its empty slot is simply lost. A store miss
with a dirty victim reads the victim at P3 and writes at P4, and it cancels
the op in P1 at its P2 decision.

Hit latency
~~~~~~~~~~~

The requirement allows at most 5 cycles from acceptance to the sampled load
response. We count the edges the path cannot do without.

.. list-table::
   :header-rows: 1

   * - edge
     - what happens there
     - why it can't be removed
   * - 0
     - request accepted into P1
     - the pins have a 460 ps input budget, too little to also set up the
       tag SRAM through the arbiter
   * - 1
     - tag banks read (end of P1)
     - the SRAM samples its address on a clock edge
   * - 2
     - hit, way and hazard decision registered (end of P2)
     - compare, syndrome and cancel take most of the cycle (see Timing
       budget)
   * - 3
     - data group read (end of P3)
     - the data word address needs the hit way
   * - 4
     - response register loaded (end of P4)
     - outputs are driven by flops
   * - 5
     - the fabric samples ``dev_rsp_valid``
     - 

That is exactly 5, with no spare cycle. The data cannot be read in parallel
with the tags to save a stage, because each group holds two ways at
different addresses of the same macros, so one read returns only one way per
group.

Misses and the host side
------------------------

A miss is decided at P2 and carried out at P3 of the op itself. The victim is
chosen among the ways that WAY_DISABLE leaves enabled, which after a core
reset is all four. It is the lowest-numbered enabled way that is invalid. When
every enabled way is valid it is the pseudo-LRU way among the enabled ways,
and when that way is pending it is the lowest-numbered enabled way that is
not. A pending way is never a victim, and neither is a disabled one (see
Disabled ways). The new tag word is written with the pending bit set and the
request's translation pointer. A dirty victim is read at P3
into one of two write-back buffers, whose 128-bit segments sit in the data
slices. A load miss leaves its request ID in its tracker entry and leaves the
queue. A store miss writes its bytes into the new line at P3 (or at P4 after
reading a dirty victim) and records its byte mask in its tracker entry at its
P2 decision. A full-line store miss needs nothing from the host, so its line
is complete and dirty at once.

A miss is cancelled and waits in the queue when it finds no free tracker
entry, no free write-back buffer for a dirty victim, every enabled way of its
set pending, a write-back of its line in the tracker (buffered or waiting for
WRITE_ACK), or a snoop of its line in the tracker. A snoop counts from the
edge at which it takes its entry until its answer (snoop response or
SNOOP_WRITE) has been sent. The last two rules keep a READ_LINE behind every
earlier message of its line. Without the snoop rule, a load one slot behind a
snoop that hits a dirty line misses at its own P2 and can send READ_LINE ahead
of the snoop's SNOOP_WRITE, and the host then answers from a memory that does
not yet hold the dirty line.

The host tracker has eight entries. Each holds one outstanding miss (until its
fill is written), write-back (until WRITE_ACK) or snoop (until its answer is
sent), with its line address, way, pointer, store mask and the ID of a waiting
load. The tracker entry number is the host tag. The host request register
takes the lowest-numbered entry that has a message ready. The waits above
never let one line have two messages ready at once, so the messages of each
line still leave in the order in which they were decided. Snoops arrive
through a one-entry input register and take a freed tracker entry ahead of any
device miss, so a steady stream of misses cannot starve them.

The host's ready inputs arrive 570 ps into the cycle, so they end at flops.
An entry leaves its sending state in the cycle after its message transfers,
and in that cycle it already counts as waiting for the host's response. The
release that wakes a held device request or snoop is also registered, and it
clears a hold decided in its own cycle as well, since that decision may have
seen the state before the change. Each only delays a waiting op by a cycle.

Two fill buffers take FILL data as it arrives. Only a correction issues ahead
of a fill. A fill does not issue while a device op to its set is in P1, P2 or
P3 as the stages stand before the issuing edge, so a store that is already
past its decision has recorded its mask before the fill reads it. The check
compares sets rather than lines, which is cheaper and only delays a fill now
and then. A fill that waits this way leaves the slot empty, because nothing
below a ready fill in the arbiter's order may take it. A fill reads no tags,
since its way comes from the tracker entry. The fill writes the host's bytes
where the mask is clear (a two-cycle merge when the mask is not empty),
clears the pending bit, sets the dirty bit when the mask is not empty, and
answers the load that missed with the host's line as sent. Later loads read the merged line. A fill with ``host_rsp_error`` set
answers the load with HOST_ERROR, clears the valid bit, and logs and counts
merged store bytes as lost.

Snoops invalidate on host writes. A snoop issues from its tracker entry and
decides at P2 like any op. A dirty hit reads the line at P3 into a write-back
buffer and sends it as SNOOP_WRITE, its only answer. A snoop that meets a
write-back still in a buffer turns it into the SNOOP_WRITE. The two tracker
entries become one at that decision: the write-back's entry sends the
SNOOP_WRITE under the snoop's ID and is freed when it transfers, the snoop's
own entry is freed at once, and no WRITE_ACK is awaited. A snoop to a pending
line waits for the fill, and one to a line with an unacknowledged WRITE_LINE
waits for WRITE_ACK and then answers MISS. We rely on the host link taking
snoop answers and request-channel messages in the order in which they leave
the block, and never holding a fill or a WRITE_ACK behind a snoop answer
(Guadiana-IOC interface, Integration rules). A host write takes its place in
its line's order when the block sends the snoop's answer.

Disabled ways
~~~~~~~~~~~~~

WAY_DISABLE holds a 4-bit mask in the register block, one bit per way. A
disabled way is taken out of the victim choice and out of nothing else.
Lookups, snoops, the walk and the hand-over see its lines as before, so a line
that it already holds stays valid, hits, is snooped, written back and
invalidated as usual. No miss evicts it. It leaves the way only by a drain
walk (a flush, a shootdown or a reallocation), a snoop, a hand-over, a fill
error or an uncorrectable tag error, and no new line takes its place.

Two small changes make the choice. The victim logic in the pipeline control
sees a disabled way as valid and pending, so the search for an invalid way
skips it and the search for a way that is not pending never picks it, while
the hit, pending and hand-over checks still read the real state. The
pseudo-LRU walk in the tag path is steered before it reaches the victim logic.
Bit 0 of the tree picks the half (ways 0 and 1, or ways 2 and 3) unless both
ways of that half are disabled, and the bit of the half picks the way unless
that way is disabled. In either case the walk takes the other one. The stored
bits are not changed, and a hit or an allocation updates them as before. With
every way enabled the steering passes the tree through and nothing is forced,
so every miss gets the victim that release 1.1 gives it.

For example, with ways 0 and 2 disabled (mask 0x5) only ways 1 and 3 take new
lines. A miss takes way 1 when it is invalid, else way 3 when that one is.
With both valid, bit 0 alone decides, because each half holds one enabled
way. When it picks ways 0 and 1 the victim is way 1, and when it picks ways 2
and 3 the victim is way 3. When that way is pending the miss takes the other,
and when both are pending it waits, as a miss does with four pending ways. A
valid line in way 0 from before the write keeps hitting until a flush removes
it. With ways 0 and 1 disabled (mask 0x3) bit 0 is taken as 1, and the bit of
ways 2 and 3 picks the way.

The register block drops a write that sets all four bits. With every way
disabled no miss could find a victim, and every miss would wait in the queue
with nothing to release it.

The field sits at bits [11:8] because of the layout. The routed 1.1 block
keeps a core-domain flop in the register port only for the write-data bits
that some register reads. Bits [11:8] already reach the core domain for
CONTROL (INJECT_BIT0), while bits [7:3] have no flop, so a field at [11:8]
needs nothing new in the register port.

Translation table and drains
----------------------------

Each device request looks up {PASID, page} in the table at P1. Only an op that
writes a line pointer takes an entry: a miss that allocates, or a store hit
through another translation than the one its line points to. A load hit
through another translation leaves the pointer as it is and takes nothing, and
so does an op that is cancelled. An op that needs an entry and finds none
takes the lowest-numbered free one (invalid, or valid with a live-line count
of zero, and not reserved by a shootdown) at its P2 decision. The entry is
written and counted live at once, and the P2 decision also compares against
the key of the entry taken by the op just ahead, whose write the P1 lookup
behind it could not see.
The counter (10 bits, 0 to 512) counts the lines whose pointer names the
entry. It goes up on allocation and on a pointer move to the entry, and down
on invalidation, eviction and a pointer move away.

A pointer moves only on a clean line. A dirty line holds bytes written
through the entry it names, and the walk of a shootdown finds a line only
through its pointer, so moving the pointer of a dirty line would hide those
bytes from the shootdown of the first translation. A store hit through
another translation to a dirty line is therefore decided as a hand-over. At
its P2 decision the op clears the valid bit, counts the line down, and takes
a tracker entry and a write-back buffer, and at P3 it reads the line into the
buffer as an eviction does. The store itself is cancelled and stays in the
queue, which then waits for a release. When it issues again, the write-back
of its line holds it until the WRITE_ACK, and it then misses and allocates
under its own entry. The hand-over's pointer compare is made against the table hit only: a
store whose page is not in the table always counts as going through another
translation. That is exact because no valid line points to a free entry. A
line's entry is counted live from its allocation or pointer move until its
invalidation, and an uncorrectable error leaves the count too high, never
too low. An assertion in the pipeline control checks the invariant at the P2
decision of every device op that read its tag words (not an OP_ERROR request),
that no P3 tag write to its set cancels, and that hits a line without a tag
error, so every testbench run fails where it breaks. A hand-over that finds no
free tracker entry or buffer waits in the queue, and so does a store through
another translation to a pending line, until the fill is written.

The depth is the parameter ``XLAT_ENTRIES``, from 16 to 32. It moves the
area more than anything else (each entry has 66 bits of key, a counter and a
65-bit range compare), so the first synthesis chose the depth that brings the
block nearest 50,000 cells. That is 30 entries, the default of
``guadiana_ioc`` (run record First synthesis of the full core). Hit
throughput does not depend on it.

A request that needs an entry and finds none free waits at the head of the
queue and asks the drain sequencer for a reallocation. The victim is chosen
when the drain is chosen, round-robin from the previous victim. The drain
waits until no outstanding miss points to the victim, then walks all 128 sets
with only the victim matching. It ends with its walk, without waiting for the
WRITE_ACKs of its write-backs, because a miss to one of those lines waits for
its WRITE_ACK anyway. The victim is then freed, and the request issues again
and takes a free entry. Evictions, snoops and other drains free entries too,
so a reallocation whose walk has not started is dropped once an entry is free
or a device op takes one. The quiesce checks the table's free flag in every
cycle, also the one that would start the walk, and a drop sends the drain back
to idle with its victim's turn given back. The drop wakes the held device
requests as a drain's end does, because the waiting request can take the free
entry only by issuing again, and a request that still finds none asks again.
A walk that has started runs to its end.

Shootdowns
~~~~~~~~~~

A shootdown carries a PASID, a base page and a size. From acceptance, every
device request inside the range is held in the queue, and so is every request
behind it. The range check is made in P1 against the shootdown registers,
so a request in P1 from the acceptance edge on is cancelled and held, and one
already in P2 completes. A request that finds no free translation entry is
held the same way, since no reallocation can start before the shootdown's
drain has ended. The entries inside the range are reserved from acceptance
until the acknowledge, so no request can take one as a free entry and write
a new key into it.

A request held this way carries a physical address from the translation that
the shootdown removes, so it must never reach the cache. Each queue entry
therefore has a stale bit. It is set when the request is written into the
queue inside an active range, and in every cycle in which the range is
active and the stored request lies inside it. The range counts as active
from the cycle after acceptance through the acknowledge cycle. A request that
reaches P2 with its stale bit set is answered RETRANSLATE like an OP_ERROR
request, with no tag, data, table or tracker change. It reaches P2 only after
the range hold has ended, because every stale request lies inside the range.

The walk starts when no outstanding miss points into the range and the
device ops already in the pipeline have left it. Until then, requests outside
the range keep issuing, because the range hold already keeps back every
request that could add a miss into the range. The miss check is registered,
and the walk starts only on a check made in the quiesce for this drain. The
first quiesce cycle therefore holds device issue while the check catches up
with the new range, and once the check finds no miss, device issue stops
until the walk ends. The match vector, which marks every table entry inside
the range, is formed when the walk starts. Forming it at acceptance would
miss an entry taken by a request that was between its lookup and its
decision.

The start of the walk is exact, and the testbench checks it to the cycle.
Counting the acceptance edge as edge 0, the sequencer enters the quiesce at
edge 1, registers its first miss check at edge 2, starts the walk at edge 3
and issues set 0 into P1 at edge 4, where the tag read is made at edge 5.
Each cycle in which a device op is still in P1 to P4 at the check moves the
start one cycle later. A fill, a snoop or a correction in the pipeline does
not, though a new one can take the issue slot ahead of the walk. With no
other traffic than load hits, the first tag read is therefore made at the
later of edge 5 and the second edge after the last of those loads' responses
transfers. Device issue stops in the first quiesce cycle, so the last load
that can count is one accepted at edge 1. For example, a load hit accepted
one edge before the shootdown responds at edge 4, and set 0 is then read at
edge 6.

The acknowledge waits for the walk and for every write-back that is in the
tracker at acceptance or is allocated from then until the walk has ended,
the walk's own included. Each one is done at its WRITE_ACK, or when the
SNOOP_WRITE that a snoop turned it into has been sent. Write-backs allocated
after acceptance count whatever line they carry. A device request outside
the range can evict a dirty line of the range before the walk reaches its
set, and the walk would then not find it. The matching entries are freed
and their counters cleared when the acknowledge is sent.

The walk
~~~~~~~~

The walk issues set reads from a set counter, one per cycle, and the four tag
words of each set are registered with their syndromes. The drain decision is
then one cycle on registers: pointer lookup into the match vector for each
way, dirty check, pick of the next dirty matching way, and the counter step.
Clean matching lines are invalidated in that cycle. Each dirty matching line
takes one more pipeline slot for a data read into a write-back buffer. A set
with more than one dirty matching line, or with a tag error, steps the
counter back so that the reads issued behind it are repeated. The walk has
the pipeline ahead of device requests, and corrections, fills and snoops take
slots ahead of it.

The decision reads the valid and dirty vectors in its own cycle, one stage
after the other ops, so an op in P2 in that cycle could decide on the same
line from the same vector bits. A snoop in P2 in that cycle, or any other op
in P2 whose set is the decision's set, therefore makes the decision give way.
It changes nothing and steps the counter back, and the set is read again
after that op's own change. Without this, a snoop and the walk could both
send one dirty line, and the walk's WRITE_LINE would overwrite the host's new
data. No device op is in the pipeline during a walk, so the rule serves
snoops, fills and corrections. A snoop in P2 makes the decision give way
whatever its set, because the two could otherwise both take a write-back
buffer in one cycle. After a give-way, the slot behind the walk's next read
is kept from corrections, fills and snoops. The repeated decision then
never meets an op in P2, so every set gives way at most once and a steady
stream of snoops cannot hold the walk.

The SRAM is outside this loop, so the loop closes register to register.
With the tag read inside it the loop could not close (Guadiana-IOC design
review, R10). The hold on new device requests is taken from the walk's state
register, not from the loop.

.. list-table::
   :header-rows: 1

   * - loop
     - SRAM clock to output (10% view derate)
     - logic and wires (estimate)
     - setup and clock to output
     - total
   * - through the tag read
     - 240 ps
     - 645 ps, with the syndrome
     - 50 ps SRAM setup, hold buffers extra
     - 935 ps
   * - register to register
     - none
     - about 12 levels and wires, 350 ps
     - 55 ps flop clock to output, 25 ps setup
     - 430 ps

Against the 1,018 ps of derated budget at placement (see Timing budget), the
first comes to 240 + 1.05 × 645 + 50 = 967 ps. That leaves 51 ps for the hold
buffers on the SRAM address pins, which need more. The second comes to
452 ps derated and leaves about 560 ps. The logic figure is an estimate of
about 25 ps a level at the slow corner until the first synthesis gives the
real path.

An uninterrupted walk reads set 0 to set 127 in 128 consecutive cycles. The
figure ``drain_walk_cycles`` counts from the first tag read to the last,
inclusive, so a flush of an empty cache gives exactly 128, the limit. Counting
to the last decision would give 129, which is why the figure is defined on the
reads.

Flush
~~~~~

A flush written through the register port is a walk with every entry matching.
It holds every device request from the write until its end, which stops a
store from allocating a line under an entry that the flush is about to clear.
The walk starts when no miss is outstanding and the pipeline holds no device
op. The flush ends when the walk is done and every write-back in the tracker
at the write, or allocated from then until the walk has ended, is done in the
same sense as for a shootdown. The flush then frees every translation entry
and clears its live-line counter, which also clears the count left behind by
an uncorrectable tag error.

Only one drain runs at a time, from its choice to its end. The drain
sequencer chooses a pending shootdown first, then a pending flush, then a
reallocation. Until the chosen drain's walk starts, a shootdown that arrives
takes its place, and so does a flush that arrives while a reallocation
waits. A reallocation that loses its place has used its victim's turn, and is
asked for again by its request when the drain that replaced it ends.

Tag ECC
-------

The 46-bit payload {pointer, dirty, pending, tag} is protected by a Hsiao
SEC-DED code with 7 check bits. The columns of the check matrix are the 35
weight-3 columns followed by the first 11 weight-5 columns, so every column
has odd weight. A zero syndrome is clean, a syndrome equal to a column is a
single error in that bit (a weight-1 syndrome is a check bit), and any other
syndrome is a double error. The rows are in ``ioc_pkg``.

Only ways whose valid bit is set are checked, because the banks power up with
any content. The compare uses the raw bits, since the syndrome runs beside it
and its result only cancels.

A single-bit error cancels the op. A correction op writes the corrected word,
and the op issues again. The corrected word is also kept in a one-entry
register matched by set and way, and P2 takes the word from there while it
matches. A stuck bit then costs one correction and never loops. Every tag
write to the register's set and way also loads the register with the new
word. A register left holding the old word would go on standing in for the
way, so P2 would decide from the old tag and pointer, and a live-line counter
could be taken below zero.

A double-bit error on a pending way (found through the tracker's address
match, not the corrupt pending bit) rebuilds the word from the tracker entry,
and the miss goes on. On any other valid way it clears the valid bit without
touching a live-line counter, whose pointer may be the corrupt field, counts
the error as uncorrectable, and logs the set, the way and whether the line was
dirty.

Error injection in CONTROL flips one or two chosen bits of the 53-bit codeword
of the next tag write, so the testbench reaches every case through the ports.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period in func
     - period in shift
     - uncertainty (setup, hold)
     - logic
   * - core clock
     - ``core_clk``
     - 1.142857 ns
     - 10 ns
     - 35 ps, 10 ps
     - everything but the register side of ``csr_port``
   * - register clock
     - ``reg_clk``
     - 10 ns, asynchronous to ``core_clk``
     - 10 ns
     - 35 ps, 10 ps
     - the register side of ``csr_port``

The only crossings are the register port and the two reset synchronisers.
The register port sends its request as a level, with address and write data
held in the register domain. The core synchronises the level with
``sync_2ff``, makes one access pulse and holds the read data beside a done
level that crosses back the same way. The held buses are stable for the two
cycles the synchroniser takes before they are used, so they need only a
bounded delay (1 ns, below one core period) and no synchroniser.

Each domain has its own active-low reset pin, asynchronous at the pin and
synchronised by ``sync_2ff`` into a synchronous active-high reset. ASAP7 scan
flops have no asynchronous reset, so no flop has one.

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - core (``core_rst_n``)
     - cache, tracker, buffers, queue, table and registers are emptied and
       dirty data is lost. Every core port refuses transfers, and the register
       port does no access until 31 core cycles after the reset
   * - register (``reg_rst_n``)
     - only the register side of the handshake is cleared. The core keeps
       every state and counter, and ignores the request it was serving.
       The register side takes no request for three cycles after the reset

The exact edges and the first cycle after each reset are given in
Guadiana-IOC interface, Resets. The waits after each reset let a handshake
cut by the reset drain out of both synchronisers, so that no access is
repeated or acknowledged early.

The core reset must be applied together with the resets of the host link
layer, the device fabric port and the shootdown source. Tracker tags are
reused at once after a core reset, so a late fill could otherwise be taken
for a new miss with the same tag. Responses for tags that are not outstanding
are still dropped and counted.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - clocks
     - port delays
     - timed paths
   * - ``func``
     - 0 by case analysis
     - both at their rated period
     - the interface budgets (see Timing budget)
     - every functional path
   * - ``shift``
     - free, settled 1.0 ns before the next clock edge
     - both at 10 ns (100 MHz)
     - 40% of 10 ns on each side of every port but ``scan_en``
     - the scan chains, the functional paths that capture takes, and
       ``scan_en`` to every ``SE`` pin

Stuck-at capture runs with ``scan_en`` at 0 and both clocks at the shift
period, so the functional mode times the same paths on the same trees at a
shorter period and bounds it. At-speed capture is not a mode of this block.
In ``shift``, ``scan_en`` is an asynchronous input of both domains, like the
reset pins. The tester changes it only while both clocks are stopped, and it
must be stable at the pin 1.0 ns before the next edge of either clock. The
constraints give it that bound, without clock latency, to the ``SE`` pin of
every scan flop and clock gate, and no hold check. An input delay against one
clock can't serve here, because the same pin reaches both domains and the two
clocks are asynchronous.

Every flop is a muxed-D scan flop. There are sixteen chains on ``core_clk``
(``scan_in[15:0]`` to ``scan_out[15:0]``) and one on ``reg_clk`` (bit 16),
and no chain crosses domains. With about 12,000 core flops, a core chain is
about 750 flops long, so one load takes about 7.5 µs at 100 MHz. Clock gates
are ICG cells behind ``clock_gate`` with their test enable on ``scan_en``, so
every gated clock runs in shift. We gate the wide registers that load rarely:
the queue entries, the fill and write-back buffers, the host request
register, the tracker entries and the translation entries.

Clock tree and scan chains
~~~~~~~~~~~~~~~~~~~~~~~~~~

``core_clk`` enters on the west edge at the centre line of the data row, and
one tree is grown from that pin. Its root buffers run east along the line
over the macros to the middle of the registers, and the branches behind the
clock gates are balanced in the same tree as the rest. ``reg_clk`` gets a
small tree of its own from its west pin. Clock nets use only the RVT and LVT
buffers, inverters and clock gates listed by the technology set-up, with a
``BUFx16f_ASAP7_75t_L`` at the root. The first tree, built from hand-placed
trunk buffers with separate trees on each gated net, had 344 ps of skew
because the trees were not balanced against one another (run record Clock
tree: one tree from the west pin, SRAMs on their own leaves).

The twelve SRAM clock pins are taken off the net before the tree is built and
get leaves of their own afterwards. Left on the net, the builder gives them a
macro tree that arrives well before the registers. Each SRAM gets a buffer
beside its clock pin, of the same cell and on the same parent net as the
nearest ungated ``core_clk`` leaf, so it sees the registers' latency without
loading that leaf. The leaf is traced from the pin through buffers and an
even number of inverters, never through a clock gate.

The clock report of the 30-entry layout (run record Committed RTL with 30
translation entries) gives these insertion delays after extraction:

.. list-table::
   :header-rows: 1

   * - sinks
     - count
     - slow corner, mean (min to max)
     - fast corner, mean
   * - ``core_clk`` registers
     - 12,474
     - 348.5 ps (332.4 to 376.3 ps)
     - 201.9 ps
   * - ``core_clk`` SRAMs
     - 12
     - 384.0 ps (360.3 to 407.7 ps)
     - 213.4 ps
   * - ``reg_clk`` registers
     - 65
     - 131.1 ps (130.3 to 131.8 ps)
     - 77.5 ps

The port registers lie within 27.7 ps of the register mean at the slow
corner. The SRAMs arrive about 36 ps after the registers on average, which
costs hold buffers on their inputs. The tree is deeper than the 100 ps a
side that Timing budget assumes, so the derates on its uncommon part cost
more than the 10 ps given there. The stage margins and sign-off's slack are
measured on the real tree.

The flops are swapped for their scan twins (``SDFHx`` for ``DFFHQNx``, in the
same threshold voltage) at the floorplan, and the chains are stitched by
location after the first global placement. Each domain's flops are cut into
equal stripes by height, and each chain runs west along the upper half of
its stripe and back east along the lower half, so both ends lie near the
east edge. A synchroniser's second stage follows its first stage, and no
chain ends on a first stage. Each flop passes its ``QN`` to the next ``SI``,
so a pattern is inverted once per flop. ``scan_out`` is tied low in the RTL
until the stitch.

Once the tree stands, the chains are stitched again by clock leaf. Within
each chain the flops are grouped by the leaf buffer that clocks them, in the
order in which the chain first reaches each leaf. Stitched by place alone,
neighbours often hang on different branches, and the skew between them falls
on a scan path that has no logic to absorb it. The re-stitch cut the hold
buffers at the tree and global route from 15,484 to 8,813 (run record Scan
chains reordered by clock leaf, and repair past the scan_en paths). Chains
that hold a synchroniser's first stage or ``reg_clk`` flops keep their
placed order. On the 30-entry layout 9 of the 17 chains were reordered, and
the core chains hold 768 to 786 flops, so a full load takes about 7.9 µs at
100 MHz.

Timing budget
-------------

Setup is checked at SS with 35 ps of uncertainty and 5% on-chip variation
(late paths slowed by 5%, early ones sped up by 5%). The SRAMs have only a
typical view, so their arcs carry 10%, and figures resting on them are
estimates. For a register-to-register path of undelayed length d, with about
100 ps of clock tree on each side of the common point:

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - period
     - 1,142.857
   * - setup uncertainty
     - −35
   * - OCV on the uncommon clock tree (5% of 100 ps, twice)
     - −10
   * - left for the data path at 1.05 × d
     - 1,097.9
   * - longest d at sign-off (no margin)
     - 1,045.6

The requirements hold a margin at each checkpoint, because the wire and clock
estimates get better as the flow goes on. A path must show that much slack
at the checkpoint, so the longest undelayed path is (1,097.9 − margin) / 1.05.

.. list-table::
   :header-rows: 1

   * - checkpoint
     - margin
     - derated budget
     - longest d
   * - after placement
     - 80 ps
     - 1,017.9 ps
     - 969 ps
   * - after clock tree
     - 50 ps
     - 1,047.9 ps
     - 998 ps
   * - after global route
     - 25 ps
     - 1,072.9 ps
     - 1,022 ps
   * - after detailed route
     - 0 ps
     - 1,097.9 ps
     - 1,046 ps

The placement budget of 1,018 ps is the one that sets the design. P2 is the
tightest stage: 240 ps of tag SRAM, then the 39-bit compare, way select and
the decisions that fan out to the vectors and the cancel lines. At about 14
levels and 60 ps of wire that is 240 + 1.05 × 435 ≈ 700 ps, which leaves about
320 ps. The syndrome beside it (about 12 levels of XOR and decode) only has to
reach the cancel gating at the end of the stage. Both are estimates until the
first synthesis.

The victim choice sits in P2 beside the tag compare. Counted from the patched
logic rather than from a timing report, the way mask adds about one gate level
on the paths from the valid and pending state into the choice, and none on
the tag compare. The mask changes only on
a register write, but it is timed as ordinary ``core_clk`` logic, with no
multicycle or false path on it.

Each interface has an external delay on each side, and the part left inside
the block is the period less that delay and the uncertainty, divided by the
5% derate.

.. list-table::
   :header-rows: 1

   * - interface
     - external delay
     - left inside (derated)
     - longest undelayed path
   * - device (``dev_``)
     - 460 ps
     - 647.9 ps
     - 617 ps
   * - host (``host_``)
     - 570 ps
     - 537.9 ps
     - 512 ps
   * - shootdown (``sd_``)
     - 515 ps
     - 592.9 ps
     - 565 ps
   * - register port (``csr_``, on ``reg_clk``)
     - 4 ns
     - 5,965 ps
     - 5,681 ps

Every input therefore lands on a register or a register's load enable, and
every output leaves a flop. The longest input paths are the ready inputs,
which enable wide output registers. ``host_req_ready`` loads the 565-bit
request register through a buffer tree of about five levels, near 200 ps
against 512 ps. ``dev_req_valid`` writes the queue and P1 over about 2,800
flops in about 180 ps against 617 ps. Drivers are ``BUFx4_ASAP7_75t_L`` and
loads 5 fF. No more than 35% of the cells may be SLVT, and clock nets use
only RVT and LVT buffers, inverters and clock gates.

Floorplan
---------

The die is a 3:2 rectangle with its long edges north and south, sized for 50%
utilisation (standard cells and macros over the core) from the first
synthesis and frozen at RTL freeze. Until then we size it from the plan's
estimate.

.. list-table::
   :header-rows: 1

   * - item
     - count
     - area each
     - area
   * - scan flops (``SDFHx1``, 1.35 × 0.27 µm)
     - 12,000
     - 0.36 µm²
     - 4,320 µm²
   * - other cells
     - 38,000
     - about 0.1 µm²
     - 3,800 µm²
   * - data macros (16.72 × 84 µm)
     - 8
     - 1,404.5 µm²
     - 11,236 µm²
   * - tag macros (16.72 × 21.6 µm)
     - 4
     - 361.2 µm²
     - 1,445 µm²
   * - total
     -
     -
     - 20,800 µm²

At 50% the core needs 41,600 µm², and a 3:2 core of that area is 249.8 by
166.5 µm. We round to a die of 255 by 170 µm (exactly 3:2). The plan left a
2.5 µm margin all round. The flow uses 2.16 µm instead, the common step of
the 0.27 µm cell rows and the 48 nm M4 tracks that the SRAM pins sit on, so
the die, the core and every SRAM row lie on one grid. The core is then 250.56
by 165.78 µm (41,538 µm²), with 614 rows of 4,640 sites.

On the 30-entry netlist the cells and macros fill 53.1% of the core after
placement and 55.7% after routing, repair and hold buffers included (run
record Committed RTL with 30 translation entries). The floorplan check
accepts 45% to 60%, which leaves room for port buffers and repair above the
50% of synthesis.

The eight data macros stand in one row across the middle, 84 µm tall, from
y = 41.04 to 125.04 µm. That leaves 38.9 µm of core south of the row and
42.9 µm north. The macros form four facing pairs. Pair k holds macro k of
group 0 (mirrored, pins east) and macro k of group 1 (pins west), with data
slice k in the channel between them. Each slice's 128-bit buses run straight
north to the host edge and south to the device edge, mostly on M5 and M7 over
the macros, which block only M1 to M4.

The plan gave the channel about 10 µm, which made a pair about 43 µm wide
and put the four pairs in about 190 µm of the east side. The built channel
is 14.04 µm, which leaves 9.7 µm of rows between the 2.16 µm halos for the
slice's overlay register and write-back segments, about 400 flops each (run
record Slice channel and outline). Each macro takes 16.74 µm on the 54 nm
site grid, so a pair is 47.52 µm wide. Neighbouring pairs stand 0.108 µm (two
sites) apart, because the macros' M4 pins and obstructions reach their edges
and M4 wider than 25 nm needs 72 nm of space. Backs that touched left 7
spacing markers after detailed routing, and the router's checker listed
1,720 more between one macro's supply pins and its neighbour's obstruction
(run record Clock tree: one tree from the west pin, SRAMs on their own
leaves). The four pairs take 190.4 µm at the east end of the core, from
x = 62.316 µm to the core edge.

The four tag macros stand in a column 0.108 µm west of pair 0, pins facing
west, 2.16 µm apart and centred on the data row (y = 34.56 to 127.44 µm). The
tag path, drain sequencer, translation table, pipeline control and register
block fill the band between the column and the west edge. The plan gave that
band 40 µm, about 6,600 µm², for an expected 5,500 flops and 3,200 µm² of
cells. As built it is 43.3 µm wide (41.1 µm inside the tag halo). The request
queue and response register take the south band, and the host tracker and
its fill buffers the north band.

The placer keeps those bands for the control logic only, and it lays the
line data out along the data flow from the host edge through the pairs to
the device edge. The figures below come from ``make pnr-pictures`` on the
layout of the release run, whose unit picture is ``doc/placement_units.png``.
Each 128-bit segment gathers at its own pair, under its pins on both long
edges. For segment k, the fill buffers, host request register, slice
overlay, write-back buffers, request queue data and response register have
their centroids at x = 58 to 76 µm for segment 0, 126 to 130 µm for
segment 1, 192 to 196 µm for segment 2 and 228 to 234 µm for segment 3,
against pair spans of 62.3 to 109.8, 109.9 to 157.4, 157.6 to 205.1 and
205.2 to 252.7 µm. Segment 3 lies wholly within its pair and segments 1 and
2 mostly (59 to 88% of their registers), while segment 0 spills west towards
the tag column (38 to 62%). So a segment's queue, slice and host registers
share one column rather than one band each. The
tag path is centred at (25.5, 110.9) µm between the tag column and the west
edge, pipeline control at (57.0, 123.6) µm and the register block at
(87.9, 160.9) µm along the north edge. The translation table, planned for the
west band, sits in the south band at (144.2, 31.8) µm, next to the device
request pins whose PASID and page it looks up. The global-route map of the
same run (``doc/congestion.png``) has its busiest gcells in the channels of
pairs 0 to 2, in the south band under pairs 1 and 2 and along the north edge
above the west band. 12.2% of the die is at 90% usage or more and 0.10% over
capacity, all on edges that still have free tracks, and detailed routing
finishes clean.

Pins go on M5 on the north and south edges and on M4 on the west and east
edges, at least two tracks (96 nm) apart on tracks of 48 nm.

.. list-table::
   :header-rows: 1

   * - edge
     - length
     - interfaces
     - pins
     - tracks
   * - south
     - 255 µm
     - device request and response
     - 1,222
     - 5,312
   * - north
     - 255 µm
     - host request, response, snoop and snoop response
     - 1,146
     - 5,312
   * - west
     - 170 µm
     - shootdown, register port, clocks and resets
     - 153
     - 3,541
   * - east
     - 170 µm
     - scan
     - 35
     - 3,541

The device edge is the fullest at 23% of its tracks. The data and mask bits
of segment k sit under data pair k. On the south that is 272 pins per pair
(128 store data, 16 mask, 128 load data), which take 26 µm at two tracks
apart and fit within the 47.52 µm of the pair. The north has 256 per pair
(128 fill, 128 write data). The address and control bits (134 south, 122
north) sit at the west end of each edge, west of pair 0 and over the control
logic. ``core_clk`` is placed apart from the other west pins, on the M4 track
nearest the centre line of the data row (y = 83.05 µm), where its tree's
trunk starts (see Clock tree and scan chains). Guadiana-IOC integration
notes give each segment's span on the edge.

Layers and power
----------------

Signal routing uses M1 to M7. The top level keeps a third of the M7 tracks
for its own routes over the block, so M7 carries routing obstructions in
regular stripes over the whole height of the die: 20 tracks in every 60, at
the 64 nm pitch. Each stripe covers exactly the wires of its tracks, so the
top level's wires there keep the normal spacing to the block's own wires
beside them. The floorplan reports 1,340 of the 3,984 tracks reserved
(33.6%), and the stripes' positions are in Guadiana-IOC integration notes.
The block's abstract must show the stripes free.

M8 and M9 carry only the power grid: M1 and M2 rails, M5 straps tied to
them, and an M8/M9 mesh whose M9 straps are the block's supply pins. The via
stacks from M5 up to M8 land on M7 only outside the reserved stripes, so a
strap whose stack would fall in a stripe stays unconnected. Macros are
strapped on M5 over their M4 supply pins.

Static IR drop must stay under 2% on each rail, at the typical corner (0.7 V),
so 14 mV on VDD and 14 mV on VSS. This is the block's whole share, and the
chip level budgets its own drop above the M9 pins.

.. list-table::
   :header-rows: 1

   * - load
     - power
     - current at 0.7 V
   * - data macros, 8 × 4 mW
     - 32 mW
     - 45.7 mA
   * - tag macros, 4 × 1.5 mW
     - 6 mW
     - 8.6 mA
   * - standard cells (estimate)
     - 20 mW
     - 28.6 mA
   * - total
     - 58 mW
     - 82.9 mA

The cell figure is our estimate until the workload run gives the real
activity. About 12,000 clock pins at about 1.5 fF toggle every cycle (8 mW at
0.7 V and 875 MHz), the clock tree adds about half again, and data switching
at 10% over the rest adds about 4 mW, so we plan with 20 mW.

We split the 14 mV as 5 mV for the M1/M2 rails, 5 mV for the M5 straps and
their via stacks, and 4 mV for the M8/M9 mesh.

Rails. The cells draw about 1.0 µA/µm² over the 28,570 µm² of the core not
covered by macros, which is 0.27 µA for each µm of rail. The M1 and M2 rails
are 18 nm wide, 70.4 and 46.2 Ω/µm from the platform's RC figures, or
27.9 Ω/µm together. A rail fed from straps S apart drops i r S² / 8, which is
0.94 µV × S² with S in µm. For 5 mV S can be 73 µm, or 42 µm where flops sit
three times as dense as the average. The plan put the M5 straps at about
20 µm, which keeps the rails near 1 mV even there.

Straps. An M5 strap between two M8 straps P apart carries the cells' current
of a 20 µm by P patch. With P about 20 µm that is 0.4 mA, and a 0.576 µm strap
(0.8 Ω/µm at M5's 0.46 Ω per square) drops 0.4 mA × 16 Ω / 8 = 0.8 mV, or
2.4 mV in a dense patch. A via stack from M5 to M8 is about 28 Ω per single
cut (V5, V6 and V7), so each crossing needs arrays of at least 12 cuts a
level to stay near 1 mV, and 16 where flops are dense. A data macro draws
5.7 mA over 84 µm of M4 pins. Four M5 straps across it, fed at five M8
crossings, carry about 0.3 mA per segment and drop about 0.7 mV along it and
0.7 mV through a 12-cut stack. A tag macro draws 2.1 mA and needs two straps.

Mesh. The platform's RC figures stop at M7, so the mesh's 4 mV is not derived
here. The plan sized the M8/M9 straps wide and at the same 20 µm pitch.

The built grid is denser than this plan:

.. list-table::
   :header-rows: 1

   * - straps
     - plan
     - built
   * - M5 over the cells
     - about 20 µm apart, 0.576 µm wide
     - 7.68 µm apart, 0.12 µm wide, VDD and VSS 72 nm apart
   * - M5 over the SRAMs
     - four per data macro, two per tag macro
     - 2.88 µm apart, 0.12 µm wide
   * - M8 (horizontal)
     - wide, about 20 µm apart
     - 10.8 µm apart, 1.6 µm wide, VDD and VSS 1.6 µm apart
   * - M9 (vertical, the supply pins)
     - wide, about 20 µm apart
     - 11.52 µm apart, 1.6 µm wide, VDD and VSS 1.6 µm apart

The M5 pitch is two periods of the M7 reservation, and the straps sit on M5
tracks in its free part, so every one of them climbs to M8. The SRAM straps
step through four phases of the reservation, so at least two pairs in every
four climb wherever a macro stands. A first SRAM pitch of 3.84 µm, exactly
one period, left eight of the twelve SRAMs cut off from the grid (run record
SRAM grids cut off under the M7 reservation). The M8 and M9 pitches come from
the router's drop estimate on the placed stub netlist. At 21.6 and 23.04 µm
the current ran up to 11 µm along M8 and M9 before it reached M5, and a tag
SRAM dropped 5.67% on VDD (run record Grid pitches from the drop estimate).

At the built pitches the rails drop about 0.06 mV. An M5 strap carries the
current of a 7.68 by 10.8 µm patch, about 83 µA, through 3.8 Ω/µm, and drops
83 µA × 41 Ω / 8 = 0.4 mV, or 1.3 mV in a dense patch. A data macro has
about six strap pairs across it, at least half of them fed at the M8 straps
every 10.8 µm. The via arrays use a cut pitch of 78 nm on V5 to V7 and 114 nm
on V8. A 0.12 µm strap takes one column of cuts, and each stack from M5 to M8
is cut to eight rows, because it leaves pads on M6 and M7 as tall as its array
and an M6 shape may measure at most 640 nm across its direction. That is 8
cuts a level, fewer than the 12 above, and the measured drop below includes
it.

With these pitches the router's estimate on the stub put the worst node at
0.97% on VDD and 1.10% on VSS. The real block draws about 1.7 times the
stub's cell current, which would put the worst node near 1.7%. Both figures
are estimates that rest on the stub's cells, the SRAMs' typical views and
the router's layer resistances. Sign-off's drop check at the workload's power
(79.3 mW, of which 67.9 mW in the SRAMs), with the kit's resistances and each
rail fed over its M9 pins, measured 0.99% on VDD and on VSS (6.9 mV). The
worst nodes were then the tag SRAMs, which draw about 4 mW each through eight
stacks a rail (run record Grid via stacks against the DRC deck). On the
release layout the drop is 1.10% on VDD and 1.22% on VSS, and the worst node
is the root buffer of the ``core_clk`` tree at the west edge, with the tag
SRAMs next. Their power is
Liberty's figure plus the 4 mW and 1.5 mW above, so this is an estimate too.

Power on the workload
---------------------

Release 1.3 lowers the power of the block on the bench's workload run
without changing its function, pins or outline. Sign-off's power check on
the 1.2 layout gives 79.21 mW for that run (run record Power baseline of
release 1.2.1):

.. list-table::
   :header-rows: 1

   * - part
     - power
     - what moves it
   * - the twelve macros' fixed figures (8 × 4 mW, 4 × 1.5 mW)
     - 38.00 mW
     - nothing, they stand for the IR budget
   * - the macros' own Liberty
     - 29.90 mW
     - clock edges at the macro pins
   * - standard cells
     - 11.31 mW
     - clock tree, ungated flops, data toggling

Each macro model charges 1.345 pJ on every rising and every falling clock
edge, whether ``ce_in`` is high or not. At 875 MHz that is 2.35 mW per macro.
The workload uses the macros much less than that. An RTL run of the workload
with a counter bound into each wrapper (``make lp-access-counts``) takes
4,963 core cycles, and counts these enabled cycles:

.. list-table::
   :header-rows: 1

   * - macros
     - enabled cycles each
     - share
   * - tag ways 0 to 3
     - 3,180, 3,179, 2,999, 2,950
     - 59 to 64%
   * - data group 0 (ways 0 and 1), four macros
     - 2,016
     - 41%
   * - data group 1 (ways 2 and 3), four macros
     - 194
     - 4%

The workload keeps two lines per set, in ways 0 and 1, so group 1 is read
only by the drain walk and the write-backs.

Macro clock gates
~~~~~~~~~~~~~~~~~

Each SRAM wrapper takes its clock through its own gate, with ``scan_en`` as
the test enable, so a macro sees an edge only when its gate is open. The gate
is an ``ICGx8DC_ASAP7_75t_R``. An ``ICGx1`` into the macro's 25 fF clock pin
gives about 357 ps of slew at SS, past the 320 ps limit and past the end of
the macro's tables. The gate's enable is taken from flops of the stage that
issues the access, so it is settled long before the edge:

.. list-table::
   :header-rows: 1

   * - macros
     - gate enable
     - source
   * - tag way w
     - a tag read in P1, when no tag write holds the banks, or a tag write
       of way w in P3
     - P1 and P3 flops; equal to the bank enable
   * - data group g
     - a P3 read or write in group g, a walk op in P3, or the second cycle
       of a merge in group g in P4
     - P3 and P4 flops; the bank enable plus the walk's other group

The drain walk picks the way of its write-back in the drain decision loop in
P3, so a gate enable that waited for it would put the group select of every
op on that loop. Both data groups are therefore opened for a walk op in P3,
while ``ce_in`` stays exact. In the counted run the tag gates open exactly
when their banks are enabled, group 0 gates open in 2,277 cycles and group 1
gates in 636. At 2.35 mW per macro that saves an estimated 16.9 mW of the
macros' clock energy. The figure rests on the macro model, which has no lower
energy for a deselected macro. A compiled memory that draws less on a clock
edge with ``ce_in`` low would show less of the saving, so this and every
power figure that rests on the macro views is an estimate.

Standard cells
~~~~~~~~~~~~~~

In the baseline the 3,096 flops on ungated clocks cost 3.21 mW, about 1 µW
each, against 0.14 µW for a flop behind one of the 58 clock gates. The clock
buffers ahead of the gates take another 1.95 mW. Most of the ungated flops
are loaded rarely, so they get clock gates through the ``clock_gate``
wrapper, each gate serving enough flops to pay for itself:

.. list-table::
   :header-rows: 1

   * - registers
     - flops
     - baseline power
     - gates
     - gate open in the workload
   * - valid, dirty and LRU rows
     - 1,408
     - 1.42 mW
     - 16, one per eight sets, opened by the set in P2 or the walk's set
     - 10.5%
   * - translation entry counts
     - 300
     - 0.32 mW
     - 30, one per entry, opened by a step for that entry or a drain
     - 28%
   * - event counters, upper 28 bits
     - 252
     - 0.27 mW
     - 9, opened while the low nibble is ready to carry
     - 2.5%
   * - tag words of the walk
     - 180
     - 0.19 mW
     - 1, opened by a walk op in P2
     - 15%

Together these are 2.2 mW of the baseline, and gating them should save about
1.8 mW, with a little more from the clock buffers that now sit behind the
gates. The twelve macro gates also take the place of the leaf buffers that
drove the macro clock pins, so that switching stops too while a gate is
closed. The sign-off goals are 62.0 mW for the block and 10.18 mW (90% of
11.31 mW) for the standard cells, on the same workload.

SRAM clock latency
~~~~~~~~~~~~~~~~~~

Each macro gate stands where the leaf buffer of its macro stood and hangs on
the same parent net, so the macros keep about the latency they had. At SS,
from a 40 ps input slew into 28 fF (the pin and a short wire), the gate
takes 50.5 ps where the 1.2 leaf buffers took 59.8 ps (``BUFx5``) to 96.6 ps
(``BUFx2``). At FF the gate takes 25.2 ps against 32.8 to 47.6 ps. The
macros are therefore clocked up to 46 ps earlier at SS and up to 22 ps
earlier at FF. The budget before the first layout is:

.. list-table::
   :header-rows: 1

   * - path
     - slack on the 1.0 layout
     - budget for the macro clock
   * - tag read into P2 (setup, SS)
     - +66.4 ps at sign-off, +115.8 ps after placement
     - at most 40 ps later than in 1.2
   * - flops into the macro inputs (setup, SS)
     - at least +52.2 ps, the block's worst at 1.0 sign-off
     - at most 50 ps earlier than in 1.2
   * - flops into the macro inputs (hold, FF)
     - +9.7 ps worst, after hold buffers
     - any change is repaired to 10 ps by the flow's hold buffers

An earlier macro clock only adds hold slack at the macro inputs and setup
slack into P2, and costs setup on the address and data paths into the
macros, by no more than the 46 ps of the slowest 1.2 leaf. The placement
constraints of 1.3 give the macro clock pins this latency, because placement
times ideal clocks and would otherwise see none of the difference.

Clock gates enabled from input ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Six register clock gates take their enables from input ports: the two
fill-buffer gates from ``host_rsp_valid`` and ``host_rsp_op``, and the four
device-port entry gates from ``dev_req_valid``. Each drives a subtree of its
own (512 and 699 flops), so the tree clocks it earlier than the registers by
that subtree's delay, about 231 ps for the fill-buffer gates and 267 ps for
the entry gates at SS. The input budgets count from the register mean, so
this time comes off the enable path. The placement constraints give these
gates' clock pins that latency, and their outputs none, so that placement
and its repair shorten the enables as the tree will need. The tree step
takes the latency off again, as it does for the macro clock pins. Gates
whose enables start at registers or SRAMs stay ideal until the tree, and the
repair after the tree holds them.

Protocol models
---------------

The host message protocol, the tracker, the shootdown and the pipeline were
model-checked in Murphi at the smallest size at which requests collide. The
models ran alongside the first version of the protocol's RTL (pipe_ctrl,
host_tracker and drain_seq were committed about twenty minutes before the
models passed), and the RTL was brought in line with their findings
afterwards. The two models are in ``model/`` and run with ``make
model``. What they check and leave out is in Guadiana-IOC protocol models.
They found five faults in the plan, which are findings M1 to M5 of
Guadiana-IOC design review, and their fixes are written into this document:
the arbiter order, the loading of the corrected-word register on every tag
write to its way, the snoop rule for device misses, the write-backs a
shootdown or flush waits for, and the host link's ordering rule. The choices
built into the models where the plan was silent are written in as well: the
victim when the pseudo-LRU way is pending, which ops take a translation entry,
what a snoop that takes over a buffered write-back frees, the empty slot
behind every partial store, and the stages the fill issue check looks at.
The models have no way mask, so the disabled ways of release 1.2 are not in
them.

RTL freeze
----------

The RTL is frozen at commit ``eba81f9`` (the RTL of commit ``b7af851``),
after the first whole sign-off run and the bench faults it left open. At
freeze the block has:

.. list-table::
   :header-rows: 1

   * - item
     - frozen value
     - run
   * - translation table depth (``XLAT_ENTRIES``)
     - 30
     - table-depth sweep in runs/synth_first
   * - synthesised cells
     - 50,456 (12,539 registers)
     - ``make signoff`` of ``b7af851``
   * - die
     - 255 x 170 um (3:2)
     - runs/pnr_slice_channel
   * - core
     - 250.56 x 165.78 um
     - runs/pnr_slice_channel
   * - starting utilisation
     - 51.0% at the floorplan
     - ``make signoff`` of ``b7af851``

A later RTL change needs a reason from a report, a review or a failing test,
named in its commit. The outline stays as frozen.

.. list-table::
   :header-rows: 1

   * - commit
     - change after freeze
     - reason
   * - ``44cd48c``
     - RETRANSLATE for shootdown-held requests, dirty-line hand-over,
       registered tracker release
     - design review R13 and R16, stage margin record
   * - ``26ad6cb``
     - pointer compare in every way, stale mark on the entry clock, sending
       state left one cycle after the transfer
     - run record Placement margin after the review fixes
   * - ``5435afc``
     - guard slot after the walk gives way
     - design review R18
   * - ``424d801``
     - hand-over pointer compare against the table hit only
     - placement and clock-tree paths into the queue and the entry clock gates
   * - ``35e2bec``
     - registered P2 views of the state vectors and the correction match
     - every placement path under the margin started at the 128-way vector muxes
   * - ``bbd1668``
     - assertion that no valid line points to a free translation entry,
       in ``pipe_ctrl`` (the synthesised netlist is unchanged by it)
     - the hand-over's pointer compare rests on that invariant, and no run
       checked it

Release 1.2 changes no frozen file. Its RTL change is applied as patches
(see Changes from release 1.1).

Release 1.3 changes no frozen file either. Its RTL is the 1.2 RTL with two
more patches in ``eco/low_power/``, which ``make lp-src`` applies to a copy of
the way-disable copy after checking the sums of the files they start from.
Each change has its reason in sign-off's power check of the 1.2 layout (run
record Power baseline of release 1.2.1), and the function is unchanged
(run record Release 1.3 equivalence):

.. list-table::
   :header-rows: 1

   * - patch
     - change
     - reason
   * - ``macro_gates.patch``
     - a clock gate beside each of the twelve SRAM macros (wrapper
       ``macro_clock_gate``), enabled from P1, P3 and P4 flops
     - 29.90 mW of macro clock energy on every edge, while the banks are
       enabled in 4 to 64% of the cycles (see Power on the workload)
   * - ``cell_gates.patch``
     - gates on the valid, dirty and LRU rows (one per eight sets), on each
       translation entry's count, on the event counters' upper 28 bits and
       on the walk's tag words
     - 2,152 flops clocked every cycle but loaded fewer than 4 times in
       1,000, which took 2.2 mW of the 11.31 mW of standard cells

Release 1.3.1 adds a third patch, ``repairs.patch``, applied after the
gating. It mends three faults that legal traffic reached, each with a bench
case in the repairs run that fails without it (run record Release 1.3.1).
The same patch applied to the 1.2 copy is the reference of the
gating proof, so that proof still covers the gating alone. ID still reads
0x494F4302.

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - the translation-invariant assertion in ``pipe_ctrl`` is evaluated
       only for a device op that read its tag words and that no P3 tag
       write to its set cancels
     - it fired on a cancelled load and on an OP_ERROR request, both of
       which compare stale words
   * - CORRECTED_COUNT counts one cycle after a correctable error is
       logged, not when the correction writes
     - a fill or device tag write to the same word drops the correction,
       and the logged error went uncounted
   * - a pending reallocation is dropped once a device op takes an entry,
       and one still in its quiesce returns to idle with its victim's turn
     - a drain that no request needed wrote back and invalidated a live
       page's lines and held device issue for a whole walk

Release 1.3.2 adds a fourth patch, ``free_entry.patch``, after the repairs,
and the gating proof's reference takes it too (run record Release 1.3.2).
ID still reads 0x494F4302.

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - a reallocation whose walk has not started is also dropped once the
       table has a free entry, and the drop wakes held device requests
     - a request held for a reallocation waits for a tracker release or a
       drain's end, so an entry freed by a snoop or an eviction went unused
       and the walk drained a live page

Changes from release 1.1
------------------------

Release 1.2 adds one register, WAY_DISABLE, and the revision in ID becomes
0x02 (Guadiana-IOC interface, Registers). A disabled way takes no new lines
(see Disabled ways). A part whose tag macro failed at chip test can therefore
run without that way, and one whose data macro failed without the two ways of
its group (Guadiana-IOC integration notes, Way disable). Software can also run
a good part with fewer ways. While the register holds zero, which is its reset
value, the block behaves as release 1.1 apart from the ID.

The frozen RTL stays as it is. The change is kept as patches in
``eco/way_disable/``, and the build applies them with no fuzz to a copy of the
sources under ``build/``, after checking the frozen files they start from
against recorded SHA-256 sums. They touch the package (the register's address
and the ID), the register block (the register, its write guard and its read),
the tag path (the steered walk), the pipeline control (the victim logic) and
the top level that connects them.

The layout is an ECO on the routed 1.1 block. The register's four flops are
scan flops on an ungated ``core_clk`` leaf beside the register block, and each
holds its value through a multiplexer rather than a clock gate.

Changes in release 1.2.1
------------------------

Release 1.2.1 changes no RTL, cell, pin or wire of release 1.2, and ID still
reads 0x494F4302. The shift mode now times ``scan_en`` with a 1.0 ns settle
bound to every ``SE`` pin instead of holding it at 1 (see Clocks, resets and
test), and the shift timing models carry no ``scan_en`` arc. The
testbench gained directed cases that catch mutants of further draws, and the
scan check gained a load, capture and unload on each clock.
