Guadiana-IOC interface
======================

Guadiana-IOC is a 32 KB, 4-way cache of 64-byte lines between the accelerator
fabric and the host link layer. The fabric loads and stores whole lines on the
device port. The cache fetches and writes back lines on the host request and
response channels, and the host keeps it coherent with snoops. The shootdown
port removes the lines of retired pages, and software reaches the registers
through a request/acknowledge port on its own clock. The testbench is written
from this page, and how the block does it is in Guadiana-IOC specification.

Ports
-----

Every port is synchronous to ``core_clk`` except the register port, which is
synchronous to ``reg_clk``. A valid/ready transfer takes place on a rising
edge at which both are high. Every output is driven by a flop, and no output
depends combinationally on an input.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - core clock, 875 MHz
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, asynchronous at the pin
   * - ``reg_clk``
     - in
     - 1
     - register port clock, 100 MHz, asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - in
     - 1
     - register port reset, active low, asynchronous at the pin
   * - ``dev_req_valid`` / ``dev_req_ready``
     - in / out
     - 1 / 1
     - device request handshake
   * - ``dev_req_id``
     - in
     - 8
     - request ID, returned in the response
   * - ``dev_req_op``
     - in
     - 2
     - LOAD (0), STORE (1), and 2 and 3 are answered with OP_ERROR
   * - ``dev_req_addr``
     - in
     - [51:6]
     - physical line address
   * - ``dev_req_pasid``
     - in
     - 20
     - process address space ID of the request
   * - ``dev_req_vpn``
     - in
     - 45
     - virtual page number (4 KB pages) of the request
   * - ``dev_req_data``
     - in
     - 512
     - store data, byte k in bits 8k+7 to 8k
   * - ``dev_req_mask``
     - in
     - 64
     - store byte enables, bit k for byte k (all ones is a full-line store)
   * - ``dev_rsp_valid``
     - out
     - 1
     - response, high for one cycle (the fabric always accepts)
   * - ``dev_rsp_id``
     - out
     - 8
     - ID of the request answered
   * - ``dev_rsp_status``
     - out
     - 2
     - OKAY (0), HOST_ERROR (1), OP_ERROR (2), RETRANSLATE (3)
   * - ``dev_rsp_data``
     - out
     - 512
     - load data, zero for a store or an error
   * - ``host_req_valid`` / ``host_req_ready``
     - out / in
     - 1 / 1
     - host request channel handshake
   * - ``host_req_op``
     - out
     - 2
     - READ_LINE (0), WRITE_LINE (1), SNOOP_WRITE (2)
   * - ``host_req_tag``
     - out
     - 4
     - tracker entry (0 to 7) for READ_LINE and WRITE_LINE, snoop ID for SNOOP_WRITE
   * - ``host_req_addr``
     - out
     - [51:6]
     - line address
   * - ``host_req_data``
     - out
     - 512
     - line data of WRITE_LINE and SNOOP_WRITE, zero for READ_LINE
   * - ``host_rsp_valid`` / ``host_rsp_ready``
     - in / out
     - 1 / 1
     - host response channel handshake
   * - ``host_rsp_op``
     - in
     - 1
     - FILL (0), WRITE_ACK (1)
   * - ``host_rsp_tag``
     - in
     - 4
     - tag of the READ_LINE or WRITE_LINE answered
   * - ``host_rsp_error``
     - in
     - 1
     - the fill carries no valid data (ignored on WRITE_ACK)
   * - ``host_rsp_data``
     - in
     - 512
     - fill data (ignored on WRITE_ACK)
   * - ``host_snp_valid`` / ``host_snp_ready``
     - in / out
     - 1 / 1
     - snoop channel handshake
   * - ``host_snp_id``
     - in
     - 4
     - snoop ID, returned in the snoop response or SNOOP_WRITE
   * - ``host_snp_addr``
     - in
     - [51:6]
     - line address written by the host
   * - ``host_snp_rsp_valid`` / ``host_snp_rsp_ready``
     - out / in
     - 1 / 1
     - snoop response handshake
   * - ``host_snp_rsp_id``
     - out
     - 4
     - snoop ID
   * - ``host_snp_rsp_status``
     - out
     - 2
     - MISS (0), CLEAN (1)
   * - ``sd_req_valid`` / ``sd_req_ready``
     - in / out
     - 1 / 1
     - shootdown handshake
   * - ``sd_req_pasid``
     - in
     - 20
     - PASID of the shootdown
   * - ``sd_req_vpn``
     - in
     - 45
     - base page (the low ``sd_req_size`` bits are ignored)
   * - ``sd_req_size``
     - in
     - 6
     - the range is 2 to the power of ``sd_req_size`` pages (45 and more cover the PASID)
   * - ``sd_ack_valid``
     - out
     - 1
     - one-cycle acknowledge of the accepted shootdown
   * - ``csr_req`` / ``csr_ack``
     - in / out
     - 1 / 1
     - four-phase request/acknowledge on ``reg_clk``
   * - ``csr_we``
     - in
     - 1
     - write (1) or read (0), held while ``csr_req`` is high
   * - ``csr_addr``
     - in
     - 8
     - byte address of a 32-bit register, held while ``csr_req`` is high
   * - ``csr_wdata``
     - in
     - 32
     - write data, held while ``csr_req`` is high
   * - ``csr_rdata``
     - out
     - 32
     - read data, valid while ``csr_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``scan_in`` / ``scan_out``
     - in / out
     - 17 / 17
     - scan chains, chains 0 to 15 on ``core_clk`` and chain 16 on ``reg_clk``

The rules for every valid/ready channel are the usual ones. A sender that
raises valid keeps it high, with the payload unchanged, until the transfer.
Ready never waits for valid. The block breaks the first rule only when a core
reset begins (see Resets). The testbench must keep both rules on the inputs.

In the text below, edges are rising edges of ``core_clk``, numbered from the
edge at which the request in question is accepted (edge 0). "Edge 4" is the
fourth rising edge after acceptance.

Device requests
---------------

The device port takes one request per cycle. Accepted requests go into a
four-entry queue and issue from it in acceptance order into a four-stage
pipeline. A request issues at its acceptance edge when no earlier accepted
request is waiting and nothing of higher priority takes the slot. An entry is
freed when its request leaves the second stage for the last time, so a stream
of one request per cycle never fills the queue. ``dev_req_ready`` is high in
every cycle in which at least one entry is free. When nothing can issue, the
queue accepts four requests and ``dev_req_ready`` then stays low.

Every accepted request gets exactly one response.

.. list-table::
   :header-rows: 1

   * - request
     - status
     - ``dev_rsp_data``
     - response cycle
   * - load that hits
     - OKAY
     - the line
     - edges 4 to 5 after issue
   * - load that misses
     - OKAY
     - the line exactly as the FILL brought it
     - when its fill passes the pipeline
   * - load that misses, FILL with ``host_rsp_error``
     - HOST_ERROR
     - zero
     - when its fill passes the pipeline
   * - store, hit or miss, partial or full-line
     - OKAY
     - zero
     - edges 4 to 5 after issue
   * - ``dev_req_op`` 2 or 3
     - OP_ERROR
     - zero
     - edges 4 to 5 after issue
   * - load or store held by a shootdown of its page (see Shootdowns)
     - RETRANSLATE
     - zero
     - edges 4 to 5 after its issue behind the acknowledge

"Edges 4 to 5 after issue" means the response register is loaded at edge 4
counted from the issue edge, ``dev_rsp_valid`` is high for the one cycle that
follows, and the fabric samples it at edge 5. A request that meets no
contention issues at its acceptance edge, so a load hit is loaded at edge 4
and sampled at edge 5. That is the 5-cycle load-hit limit, with nothing to
spare. An OP_ERROR request goes through the pipeline like a load hit and
changes no line, translation entry or counter. A RETRANSLATE answer does the
same, apart from a hand-over that the store made before the shootdown (see
Shootdowns). The request was not performed, and the fabric must translate its
page again before it presents the request anew.

Responses leave in acceptance order, except that a load that misses is
answered when its fill passes the pipeline. Younger requests can be answered before it.
``dev_rsp_id`` is returned as given and never interpreted, so a fabric that
needs to tell responses apart keeps the IDs of outstanding requests distinct.

Contention delays issue but never changes a result. A request issues later
than its acceptance edge in these cases:

- an earlier request is still waiting in the queue,
- a tag correction, a fill, a snoop or a drain walk takes the slot (they go
  first, in that order), or a fill that waits for a device request to its
  set keeps the slot empty,
- a tag write cancels the request in the first stage, or in the second stage
  when both are in the same set, and the request issues again,
- the request ahead is a partial store (hit or miss) or the cycle ahead
  carries a merging fill, which keeps the following slot empty,
- the request ahead is a store miss with a dirty victim, which cancels the
  request behind it,
- the request is held by one of the rules under "Where requests meet".

Cancelling a request cancels every younger request in the pipeline too, and
they issue again in order. A stream of load hits and full-line store hits, one
per cycle and through the translation that each line already carries, meets
none of these. It is answered at one response per cycle, and
``dev_req_ready`` stays high throughout.

Hits and misses
~~~~~~~~~~~~~~~

A load or store hits when its line is valid in the cache at its last issue.
Otherwise it misses and allocates the line (write allocate for both). The
victim is chosen among the ways of the set that WAY_DISABLE leaves enabled
(see Registers), in this order:

1. the lowest-numbered enabled way that is invalid,
2. else the pseudo-LRU way among the enabled ways, when it is not pending,
3. else the lowest-numbered enabled way that is not pending,
4. else none, and the miss waits (see below).

A pending way is never a victim, and a line in a disabled way is never one,
whatever its state. A dirty victim is written back with one WRITE_LINE.

Each set keeps a three-bit pseudo-LRU tree, all zero after reset. Bit 0 picks
ways 2 and 3 when set and ways 0 and 1 when clear, bit 1 picks way 1 over way
0 and bit 2 picks way 3 over way 2. A load or store that hits or allocates a
way sets the bits on its path to point away from that way. The pseudo-LRU way
among the enabled ways is found by walking the tree with two exceptions. Bit 0
is overruled when both ways of the half it picks are disabled, and the bit of
the half is overruled when the way it picks is disabled.

For example, with ways 0 and 2 disabled (WAY_DISABLE = 0x500) a miss takes
way 1 when it is invalid, else way 3 when that one is. With both valid the
victim is way 1 when bit 0 is clear and way 3 when it is set, whatever bits 1
and 2 hold. When that way is pending the miss takes the other enabled way, and
when both are pending it waits. A line that way 0 held before the write still
hits and is never evicted by a miss.

A store writes the bytes whose mask bit is set. A full-line store (all 64 mask
bits set) is written in one cycle. Any other store, including one with an
empty mask, is a partial store and merges in two cycles. A store hit on a line
that is not pending marks the line dirty.

A load miss and a partial store miss send one READ_LINE and leave the line
pending until its fill is written. A full-line store miss sends no READ_LINE,
and its line is valid and dirty at once. A store that misses is answered at
issue like a hit, before its fill arrives.

When the fill is written, the block takes the host's bytes where no store to
the pending line has written, clears the pending state and marks the line
dirty if any store merged into it (the mask is not empty). The load that
allocated the line is answered with the host's line as sent. A line allocated
by a store answers nothing at its fill.

A fill with ``host_rsp_error`` set answers the load that allocated the line
with HOST_ERROR and leaves the line invalid, even when stores had merged into
it. If any store byte had merged, that data is lost. LOST_STORE_COUNT then
counts one and the tag error log records it (see Registers).

A miss waits in the queue, and every request behind it waits too, while any of
these holds:

- it needs a tracker entry (a READ_LINE, or a dirty victim's write-back) and
  all eight are in use,
- it has a dirty victim and both write-back buffers are full,
- every enabled way of its set is pending (all four when no way is
  disabled),
- the block holds a write-back of its line, or a snoop of its line has taken
  a tracker entry and its answer has not transferred (see "Where requests
  meet").

A full-line store miss with a clean or invalid victim needs no tracker entry.
A write-back buffer is taken when a dirty line is read for eviction and freed
when its WRITE_LINE, or the SNOOP_WRITE that replaced it, transfers. A miss
needs a translation entry too (see Translation entries).

Host messages
-------------

The block sends three kinds of message on the host request channel.

.. list-table::
   :header-rows: 1

   * - ``host_req_op``
     - ``host_req_tag``
     - ``host_req_data``
     - sent for
     - answered by
   * - READ_LINE
     - tracker entry, 0 to 7
     - zero
     - each miss, except a full-line store miss
     - one FILL with the same tag
   * - WRITE_LINE
     - tracker entry, 0 to 7
     - the dirty line
     - each dirty line evicted by a miss or removed by a drain walk
     - one WRITE_ACK with the same tag
   * - SNOOP_WRITE
     - snoop ID
     - the dirty line
     - a snoop that finds its line dirty, in the cache or in a write-back buffer
     - nothing

A tag is outstanding from the transfer of its READ_LINE or WRITE_LINE until
the transfer of its answer. The block sends a new READ_LINE or WRITE_LINE under
a tag only when that tag is not outstanding. For any one line, at most one
READ_LINE or WRITE_LINE is outstanding at a time. The messages for one line,
on the host request channel and the snoop response channel together, transfer
in the order in which the block decided them. Messages for different lines
transfer in any order.

``host_rsp_ready`` is high, outside a core reset, unless both fill buffers are
taken. Every FILL takes a buffer for the cycle after its transfer, even one
that is then dropped, and a FILL that completes a miss keeps it until its fill
is written. ``host_rsp_ready`` can therefore fall for a cycle while only one
good fill waits.

A FILL that transfers at edge 0 issues at edge 2 at the earliest and at edge 7
at the latest, so its tag word is written at edge 5 to 10 (none after
``host_rsp_error``) and the load it answers has its response register loaded at
edge 6 to 11. Fills issue lowest tag first, behind a tag correction and behind
device requests to their set in the first three stages. In the worst case a
device request to the set of both fills issues at edge 1, and the other
buffer's fill, with a lower tag and a merge, goes first and leaves the slot
behind it empty. A correction cannot make it later, because a request that
finds a tag error is cancelled and no longer holds the fills.

FILL and WRITE_ACK may come in any order. A response is handled as follows:

- a FILL whose tag is outstanding under a READ_LINE completes that miss,
- a WRITE_ACK whose tag is outstanding under a WRITE_LINE completes that
  write-back and frees its tag,
- any other response (a tag that is not outstanding, a tag above 7, or an op
  that doesn't match the message outstanding under the tag) is dropped. It
  changes nothing except DROPPED_RESPONSE_COUNT, which counts one.

A second response for the same tag is therefore dropped. A response that
transfers at the same edge as its own request is dropped too.

Snoops
~~~~~~

A snoop says that the host writes the line. ``host_snp_ready`` is high, outside
a core reset, when the snoop input register is empty. An accepted snoop moves
into a tracker entry at the next edge if one is free, else as soon as one is
freed, and freed entries go to a waiting snoop before any device miss. The
entry is held until the snoop's answer transfers. Every snoop gets exactly one
answer, either a snoop response or a SNOOP_WRITE, never both.

A host write takes its place in its line's order when the block's answer to
its snoop transfers. A device request accepted after that transfer finds the
line invalid and is ordered after the host write, so a store accepted then
merges into the host's new data and a load returns it.

.. list-table::
   :header-rows: 1

   * - the line when the snoop decides
     - action
     - answer
   * - not in the cache and no write of it held by the block
     - none
     - MISS
   * - valid and clean
     - invalidated
     - CLEAN
   * - valid and dirty
     - invalidated
     - SNOOP_WRITE carrying the line
   * - pending, or its write-back buffered or unacknowledged
     - see "Where requests meet"
     -

Snoop answers may leave in any order, and the block doesn't check snoop IDs.
The host must not reuse a snoop ID until that snoop's answer has transferred.

Shootdowns
----------

A shootdown names a PASID, a base page and a range of 2 to the power of
``sd_req_size`` pages. A request or a translation entry is inside the range
when its PASID equals ``sd_req_pasid`` and its page agrees with
``sd_req_vpn`` in bits 44 down to ``sd_req_size``. A size of 45 or more covers
every page of the PASID.

``sd_req_ready`` is high when no shootdown is in progress. It is low from the
cycle after acceptance until ``sd_ack_valid`` is asserted, and high again in
the acknowledge cycle, so the next shootdown can be accepted at the edge that
ends it. While the shootdown is in progress:

- device requests inside the range wait in the queue (see "Where requests
  meet" for the exact rule), and so does every request behind them,
- once no outstanding miss belongs to a translation inside the range, the
  queue stops issuing, the device requests in the pipeline leave it and the
  drain walk starts. Until then requests outside the range keep issuing, and
  when the walk ends they issue again. A flush or reallocation whose walk
  has already started ends before this walk starts,
- the walk reads the 128 sets, invalidates every line whose translation is
  inside the range and sends one WRITE_LINE for each such line that is dirty,
- ``sd_ack_valid`` is asserted for one cycle once the walk has ended and
  every write-back that the block held at any time from the acceptance to
  the end of the walk has its WRITE_ACK. That takes in the walk's own
  write-backs, those buffered or outstanding at acceptance, and evictions by
  device requests before the walk, in range or not. A write-back that a snoop
  turned into a SNOOP_WRITE counts as done when the SNOOP_WRITE transfers.

The matching translation entries are then freed. The time to the
acknowledge is not bounded by this interface.

A request held by the shootdown carries a physical address from the
translation that the shootdown removes, so it is never performed. Every
request inside the range that is accepted from the acceptance edge of the
shootdown up to and including the edge at which ``sd_ack_valid`` is sampled is
answered RETRANSLATE after the acknowledge, with no access to the cache and no
host message. One inside the range that was accepted before the acceptance
edge is either served before the walk or answered RETRANSLATE in the same way.
A store among them that has already handed its line over (see Translation
entries) may still be answered RETRANSLATE, and the hand-over stands, with the
line written back and invalidated. A request accepted after the acknowledge
edge is served normally, and takes a new translation entry if it needs one. A
request with ``dev_req_op`` 2 or 3 is answered OP_ERROR whether or not it lies
in the range. For example, a store to page V of PASID 5 that waits in the
queue when a shootdown of {5, V} is accepted gets RETRANSLATE five edges or
more after the acknowledge, and the line it would have written is left as the
walk left it.

Flush
~~~~~

Writing CONTROL with FLUSH set starts a flush when none is running. From that
write, no device request issues until the flush ends. Requests already in the
pipeline and misses already outstanding complete. The walk starts when no
device request is in the pipeline and no miss is outstanding, in its turn
with shootdowns and reallocations (see "Where requests meet"). It reads the
128 sets in order, invalidates every valid line and sends one WRITE_LINE for
each dirty one. The flush ends once the walk has ended and every write-back
that the block held at any time from the write to the end of the walk has
its WRITE_ACK (or its SNOOP_WRITE has transferred). The flush then frees
every translation entry and clears its key, FLUSH reads 0 and the queue
issues again. Snoops, fills and WRITE_ACKs are served normally during a
flush.

A walk reads the sets in order from set 0 to set 127, one set per cycle unless
a fill, snoop or correction takes the slot, and it never skips a set. A set with
more than one dirty line to remove, or with a tag error, is read again. A flush
of an empty cache with idle ports therefore reads the tag banks in exactly 128
consecutive cycles.

Translation entries
~~~~~~~~~~~~~~~~~~~

Every line carries a pointer to the translation entry ({PASID, page}) of the
request that allocated it, and a store hit through another translation moves
the pointer to the store's entry when the line is clean. A load hit never
changes the pointer. A dirty line holds bytes written through the translation
it points to, and a shootdown of that translation must find them. A store
through another translation therefore never moves the pointer of a dirty line.
The line is written back and invalidated first (one WRITE_LINE, or the
SNOOP_WRITE that a snoop of the line turns it into), and the store then waits
for that WRITE_ACK (or for the SNOOP_WRITE to transfer) and misses like any
store, with a READ_LINE unless it is a full-line store. A store through
another translation to a pending line waits until the fill is written, and is
then served by the same rule. A store that hands a line over needs a
translation entry like any store through another translation, so with the
table full it waits for a reallocation before the write-back, and it takes the
lowest-numbered free entry when it misses afterwards, which may be the line's
old entry rather than the reallocated one. The table holds ``XLAT_ENTRIES``
entries (30 by default, 16 to 32). An entry is live while at least one line
points to it.

A request needs an entry only when it writes a pointer, that is a miss that
allocates a line, or a store hit through another translation than the one its
line points to. A load hit takes no entry, whatever its translation, and a
request takes nothing at an issue that is cancelled. If its {PASID, page} is
in the table it uses that entry. Otherwise it takes the lowest-numbered free
entry, one that is not live and not reserved. The entries inside a shootdown's
range are reserved from its acceptance until its acknowledge. The search sees
the table as it stood before the request's decision, so an entry that the
request's own eviction or pointer move empties is free only for later
requests, and with the table full such a request asks for a reallocation. An
entry whose lines have all left by eviction, snoop, pointer move, hand-over or
fill error keeps its key, and its page finds it again until another page
takes it. Two requests to the same new page, even back to back, share one
entry.

A request that needs an entry and finds none free asks for a reallocation drain
at that decision, even while it also waits for its line's fill or write-back.
The drain removes the lines of one live entry chosen by the block. The entries
are chosen in turn, from entry 1 after a core reset, and a reallocation takes
its turn when it is chosen. One that a shootdown or flush then replaces before
its walk has used its turn, and the next reallocation takes the entry after it.
For a shootdown or FLUSH that arrives close to the request's decision, the edge
of its arrival decides whether the reallocation was chosen first, and the
testbench must allow either. The drain waits until no outstanding miss belongs
to that entry, then walks like a shootdown with that one entry matching,
sending one WRITE_LINE for each dirty line and invalidating the rest. It
doesn't wait for WRITE_ACK. The waiting request then issues again and takes the
lowest-numbered free entry. A reallocation whose walk has not started is
dropped once an entry is free or a device request takes one. It then gives its
turn back, and the waiting request issues again. A walk that has started runs
to its end. A load hit never causes a drain.

Tag errors
~~~~~~~~~~

Each tag word has SEC-DED over the tag, pending bit, dirty bit and pointer.
Errors are acted on only in ways whose line is valid (pending lines included),
because the tag banks power up with any content.

.. list-table::
   :header-rows: 1

   * - error found on
     - action
     - counter
     - log bits
   * - one bit, any valid way
     - the word is corrected and written back, and the op that found it
       issues again
     - CORRECTED_COUNT
     - [11] = 0
   * - two bits, pending way
     - the word is rebuilt from the tracker entry and written back, and the
       miss goes on normally
     - CORRECTED_COUNT
     - [11] = 0
   * - two bits, other valid way
     - the line is invalidated without a write-back, so dirty data is lost
     - UNCORRECTABLE_COUNT
     - [11] = 1, [10] = line was dirty

Every request completes after at most one correction, even with a stuck bit,
because the last corrected word is kept and used while it matches that set
and way, and every later tag write to that set and way replaces it. An error
injected into such a write stays hidden while the kept word stands in for the
way, and shows once another correction replaces the kept word. An
uncorrectable error leaves the entry of the lost line counted live until a
shootdown of it or a flush ends. The testbench makes errors with the
injection fields of CONTROL, which flip one or two bits of the next tag
write. Tag writes happen on line allocation, fill completion, a pointer move
and a correction.

Where requests meet
-------------------

Two requests to one line take effect in the order in which they decide in the
pipeline. Device requests decide in acceptance order. A snoop or a fill can
decide before or after a device request that is in flight with it, and that
order is free, within the rules below.

.. list-table::
   :header-rows: 1

   * - meeting
     - outcome
   * - load or store, then load, to one line
     - the load returns the line with every store accepted before it applied,
       and no store accepted after it
   * - load to a pending line
     - the load waits in the queue, with every request behind it, until the
       fill is written, and then hits (or misses after a fill error)
   * - store to a pending line
     - the store merges its bytes and is answered at issue. The fill keeps
       them, and the load that allocated the line still gets the host's line
       as sent
   * - fill and a store to its line in flight
     - the fill is not written while a device request to its line is in the
       first three stages, so the store's bytes always survive and mark the
       line dirty
   * - snoop to a pending line
     - the snoop waits until the fill is written, then decides on the line as
       it stands (after a fill error, MISS)
   * - snoop to a line whose write-back is buffered
     - the WRITE_LINE is never sent. The snoop answers with SNOOP_WRITE
       carrying the buffered line, and WRITEBACK_COUNT doesn't count it. The
       snoop's own tracker entry is freed at that decision, and the
       SNOOP_WRITE keeps the write-back's entry until it transfers
   * - snoop to a line whose WRITE_LINE is unacknowledged
     - the snoop waits for the WRITE_ACK, then decides again ahead of any
       device request waiting for the same WRITE_ACK, and so answers MISS
   * - snoop and a device request to one line in flight
     - order free, within the rule of "Snoops" on when the host write takes
       its place. A snoop accepted after a store's response finds the
       store's bytes in the line, in a buffered write-back, or already
       written to the host
   * - device miss to a line with a write-back in the block (buffered, or a
       WRITE_LINE without WRITE_ACK)
     - the miss waits, with every request behind it, until that WRITE_ACK, so
       a READ_LINE never overtakes the line's write-back
   * - device miss to a line with a snoop in a tracker entry (from the entry
       until the answer transfers)
     - the miss waits, with every request behind it, until the snoop's
       answer (snoop response or SNOOP_WRITE) transfers. A READ_LINE that is
       presented while a snoop of its line is outstanding therefore belongs
       to a miss that decided before the snoop took its entry, and that
       snoop finds the line pending and answers only after the fill is
       written
   * - two snoops to one line
     - served one after the other, in either order, each on the line as it
       then stands
   * - shootdown and a device request inside its range
     - a request accepted before the shootdown's acceptance edge is either
       served before the walk or answered RETRANSLATE after the acknowledge
       (which one is free), even a store that has already handed its line
       over. One accepted from that edge up to and including the
       acknowledge edge is answered RETRANSLATE after ``sd_ack_valid``
   * - shootdown and an outstanding miss inside its range
     - the walk starts after the fill is written, and then removes the line
   * - shootdown and write-backs
     - the acknowledge waits for every write-back in the block at the
       acceptance and every one allocated from then until the walk ends, in
       range or not. An eviction of a line in the range by a request outside
       it, before the walk, can otherwise carry the line past the walk
   * - flush and device requests
     - a request accepted before ``csr_ack`` rises for the FLUSH write may be
       served before the walk or after the flush (order free). One accepted
       after that issues only after the flush ends
   * - FLUSH written while a flush runs
     - ignored
   * - FLUSH written during a shootdown, or a shootdown accepted during a flush
     - both complete, one after the other. The shootdown's walk goes first
       unless the flush's walk has already started, which includes a walk
       that starts at the edge after the shootdown's acceptance. The second
       walk starts only after the first drain has ended. Device requests are
       held as each rule says
   * - WAY_DISABLE write and device requests
     - a request accepted before ``csr_ack`` rises for the write may allocate
       under the old or the new value (order free). One accepted after that
       allocates under the new value. Lines already in a way that the write
       disables stay there (see Registers)
   * - reallocation drain and a shootdown or flush
     - a request that needs a reallocation while a shootdown is in progress
       issues again only after ``sd_ack_valid``, as a request inside its
       range does, and no drain starts for it. During a flush it issues after
       the flush ends. A shootdown or FLUSH that arrives while a reallocation
       waits for its walk goes first, and the request asks for the
       reallocation again when that drain ends. One that arrives after the
       reallocation's walk has started waits until that walk ends
   * - snoop or fill during a walk
     - taken ahead of the walk's next set read, with the usual outcome. A
       set whose decision had to give way to it is read again, and the
       cycle after that read takes no snoop or fill, so a walk always ends
       however often the host snoops
   * - store through another translation to a dirty line
     - the line's WRITE_LINE (or the SNOOP_WRITE it becomes) is sent first,
       and the store's READ_LINE (if any) only after that WRITE_ACK (or after
       the SNOOP_WRITE transfers). A shootdown of the first translation
       accepted after the store's response finds no dirty byte of the line
       in the block
   * - two misses to one set
     - each takes its own way. A miss while every enabled way of the set is
       pending waits
   * - stale host response after a core reset
     - dropped and counted, unless the tag has been reused (see Integration
       rules)

Register port
-------------

The register port uses a four-phase handshake on ``reg_clk``. The requester
raises ``csr_req`` only while ``csr_ack`` is low, with ``csr_we``,
``csr_addr`` and ``csr_wdata`` already valid, and holds all four until
``csr_ack`` is high. The block performs the access once in the core domain,
then raises ``csr_ack`` with the read data on ``csr_rdata``. The requester
drops ``csr_req``, and the block drops ``csr_ack``. A write returns zero on
``csr_rdata``.

``csr_ack`` rises within four ``reg_clk`` edges of the first edge that
samples ``csr_req`` high, and falls within four edges of the first edge that
samples it low, apart from the waits after a reset (see Resets). Reads have no
side effects.

Registers
---------

Registers are 32 bits wide at word-aligned byte addresses. Reads of an
unlisted address (including one whose low two bits are not zero) return zero,
and writes to it are ignored. Writes to read-only registers are ignored.
Every register is reset by the core reset, and none by the register reset.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - RO
     - 0x494F4302
     - 0x494F4302, [7:0] is the revision (0x02)
   * - 0x04
     - CONTROL
     - RW
     - 0x00000000
     - [0] FLUSH (write 1 starts a flush, reads 1 until it ends), [1] COUNTER_CLEAR (write 1 clears every counter, reads 0),
       [2] INJECT_ARM (write 1 arms error injection into the next tag write, reads 1 until used), [13:8] INJECT_BIT0,
       [14] INJECT_TWO, [21:16] INJECT_BIT1
   * - 0x08
     - STATUS
     - RO
     - 0x00000000
     - [0] flush running, [1] shootdown running, [2] injection armed, [3] error log valid
   * - 0x0C
     - TAG_ERROR_LOG
     - RO, write clears
     - 0x00000000
     - [6:0] set, [9:8] way, [10] line was dirty, [11] uncorrectable, [12] merged store bytes lost on a fill error,
       [31] valid, holding the first error since it was cleared
   * - 0x10
     - HIT_COUNT
     - RO
     - 0
     - device hits
   * - 0x14
     - MISS_COUNT
     - RO
     - 0
     - device misses (allocations)
   * - 0x18
     - WRITEBACK_COUNT
     - RO
     - 0
     - WRITE_LINE messages sent
   * - 0x1C
     - SNOOP_COUNT
     - RO
     - 0
     - snoops answered
   * - 0x20
     - SHOOTDOWN_COUNT
     - RO
     - 0
     - shootdowns acknowledged
   * - 0x24
     - CORRECTED_COUNT
     - RO
     - 0
     - tag errors corrected (single-bit, and double-bit on a pending way)
   * - 0x28
     - UNCORRECTABLE_COUNT
     - RO
     - 0
     - double-bit tag errors that lost a line
   * - 0x2C
     - DROPPED_RESPONSE_COUNT
     - RO
     - 0
     - host responses dropped
   * - 0x30
     - LOST_STORE_COUNT
     - RO
     - 0
     - fills with error whose line held merged store bytes
   * - 0x34
     - WAY_DISABLE
     - RW
     - 0x00000000
     - [11:8] one bit per way, bit 8 for way 0 (1 takes the way out of
       allocation), other bits read 0

CONTROL is written as a whole. FLUSH, COUNTER_CLEAR and INJECT_ARM act when
written 1 and do nothing when written 0, so an armed injection stays armed
until a tag write uses it or a core reset clears it. INJECT_BIT0, INJECT_TWO
and INJECT_BIT1 are plain storage, written by every CONTROL write. A read of CONTROL returns FLUSH
as STATUS[0] and INJECT_ARM as STATUS[2]. A FLUSH written while a shootdown is
in progress reads 1 from the write, and its walk follows the shootdown's.

STATUS[1] is 1 from the acceptance of a shootdown until its acknowledge.

The injection flips bit INJECT_BIT0, and also bit INJECT_BIT1 when INJECT_TWO
is 1, of the 53-bit codeword {check[6:0], pointer[4:0], dirty, pending,
tag[38:0]} of the next tag write after the arming write, bit 0 being tag bit 0.
An index above 52 flips nothing, and two equal indices cancel. Either way the
write uses the injection up, and INJECT_ARM clears.

Counters are 32 bits and wrap. Each request, snoop, shootdown or error counts
once, however often it is cancelled and issued again.

.. list-table::
   :header-rows: 1

   * - counter
     - counts one when
   * - HIT_COUNT
     - a load or store decides as a hit at its last issue (a store that merges
       into a pending line is a hit)
   * - MISS_COUNT
     - a load or store allocates a line
   * - WRITEBACK_COUNT
     - a WRITE_LINE transfers
   * - SNOOP_COUNT
     - a snoop response or a SNOOP_WRITE transfers
   * - SHOOTDOWN_COUNT
     - ``sd_ack_valid`` is asserted
   * - CORRECTED_COUNT
     - one edge after a correctable tag error is logged (a single-bit error
       taken for correction, or a double-bit error on a pending way), whether
       or not the correction writes the word, which a fill or device tag
       write to that set and way may replace first
   * - UNCORRECTABLE_COUNT
     - a double-bit error invalidates a line
   * - DROPPED_RESPONSE_COUNT
     - a host response is dropped
   * - LOST_STORE_COUNT
     - a fill with ``host_rsp_error`` finds merged store bytes in its line

HIT_COUNT plus MISS_COUNT is therefore the number of loads and stores
answered, apart from load misses still waiting for their fill. OP_ERROR and
RETRANSLATE answers count in neither. A store that hands a dirty line over
(see Translation entries) counts once, by its decision when it issues again.

TAG_ERROR_LOG records the first tag error or lost store after it was last
cleared, with the set and way of the line. For a tag error, [10] is the dirty
state as read, the word's dirty bit ORed with the dirty flag kept outside the
tag banks, so an error in the dirty bit can change it. A fill error with lost
store bytes records [12] = 1, [10] = 1 and [11] = 0. Any write to the register
clears it. An error logged in the same core cycle as the clearing write is
kept, so no error is lost between reading the log and clearing it. For the
counters the clear wins over an event in the same cycle.

WAY_DISABLE takes ways out of allocation, so that no miss chooses them as its
victim (see Hits and misses). Nothing else treats a disabled way differently.
A line that it already holds stays valid, hits, is snooped, written back and
invalidated as usual, but no miss evicts it. A write with [11:8] all ones is
ignored and leaves the register as it was, so at least one way always takes
new lines.

To empty the disabled ways, software writes WAY_DISABLE and then writes
CONTROL with FLUSH set. From the FLUSH write no device request issues until
the flush ends, so once FLUSH reads 0 the disabled ways hold no line, and
they stay empty while their bits stay set.

Resets
------

Each domain has its own active-low reset pin, asynchronous at the pin and
synchronised by two flops on the domain's clock into a synchronous reset. No
flop has an asynchronous reset. The testbench changes a reset pin away from a
rising edge of its clock. Let edge k be the first rising edge of the domain's
clock after the pin falls. The domain's flops take their reset values at edge
k+2. Let edge m be the first rising edge after the pin rises. The flops leave
reset at edge m+2, which begins the first cycle after reset. Both clocks run
throughout, and each pin is held low for at least four ``reg_clk`` periods
(40 ns).

No port accepts a transfer while the logic behind it is in reset. A transfer
at edge k, k+1 or k+2 may still take place and is lost.

A core reset alone:

- empties the cache, the tracker, the fill and write-back buffers, the request
  queue and the translation table, without any write-back, so dirty data is
  lost,
- clears every register (CONTROL, STATUS, TAG_ERROR_LOG, WAY_DISABLE and the
  counters) and ends any flush, shootdown or armed injection,
- abandons every outstanding request. No device response, snoop answer or
  shootdown acknowledge is ever sent for work accepted before it,
- holds ``dev_req_ready``, ``host_rsp_ready``, ``host_snp_ready`` and
  ``sd_req_ready`` low, and ``dev_rsp_valid``, ``host_req_valid``,
  ``host_snp_rsp_valid`` and ``sd_ack_valid`` low, from edge k+2 until edge
  m+2. This withdraws a pending ``host_req_valid`` or ``host_snp_rsp_valid``
  without a transfer,
- performs no register access while it lasts, nor for 31 ``core_clk``
  cycles after edge m+2. An access in progress when the reset begins is
  performed after that wait and then acknowledged, unless its ``csr_ack``
  rises by the second ``reg_clk`` edge after core edge k+2. No other
  acknowledge rises while the core is in reset. An access performed before
  the reset has its effect cleared by the reset,
- leaves the register domain's handshake state as it is.

In the first cycle after a core reset, ``dev_req_ready``, ``host_rsp_ready``,
``host_snp_ready`` and ``sd_req_ready`` are high. The block needs no
initialisation, so a request offered then is accepted at edge m+3 and served
at once, as a miss because the cache is empty. WAY_DISABLE is 0 by then, so
such a miss can allocate into any way. The tag and data banks keep whatever
they held, and nothing reads them as valid.

A register reset alone:

- clears the register port's handshake, so ``csr_ack`` and ``csr_rdata`` are
  0 from edge k+2 until edge m+2 and ``csr_req`` is ignored,
- leaves the core as it is. The core ignores the request it was serving. A
  write in progress may or may not have been performed, and a read has no
  effect.

The register side takes no request in the first three cycles after a
register reset, so a request held high through the reset is taken at edge m+5
and then performed once and acknowledged as usual. The waits after either
reset let a handshake cut by the reset clear out of both synchronisers, so no
access is repeated or acknowledged early.

Output values during reset:

.. list-table::
   :header-rows: 1

   * - outputs
     - in reset
   * - ``dev_req_ready``, ``dev_rsp_valid``, ``host_req_valid``,
       ``host_rsp_ready``, ``host_snp_ready``, ``host_snp_rsp_valid``,
       ``sd_req_ready``, ``sd_ack_valid``
     - 0 (core reset)
   * - ``csr_ack``, ``csr_rdata``
     - 0 (register reset)
   * - ``dev_rsp_id``, ``dev_rsp_status``, ``dev_rsp_data``, ``host_req_op``,
       ``host_req_tag``, ``host_req_addr``, ``host_req_data``,
       ``host_snp_rsp_id``, ``host_snp_rsp_status``
     - not defined while their valid is low
   * - ``scan_out``
     - not defined in functional mode

Figures
-------

The workload run (bench run test=workload) prints three figures, one a line, as
``FIGURE NAME VALUE``.

.. list-table::
   :header-rows: 1

   * - figure
     - definition
     - limit
   * - ``hit_lines_per_kcycle``
     - hits answered on ``dev_rsp_valid`` in 1,000 consecutive ``core_clk``
       cycles of a sustained stream of load hits and full-line store hits
     - at least 1,000
   * - ``load_hit_cycles``
     - edges from the acceptance of a load hit without contention to the edge
       that samples its response (acceptance is edge 0)
     - at most 5
   * - ``drain_walk_cycles``
     - cycles from the first tag read of the walk of a flush of an empty cache,
       with idle ports, to its last tag read, inclusive
     - at most 128

A tag read is a cycle in which a ``tag_bank`` instance has ``enable`` high and
``write`` low. The testbench binds to the ``tag_bank`` module for this,
because the walk has no port of its own. The expected values are 1,000, 5 and
128.

Integration rules
-----------------

The block is correct only in a system that keeps these rules. The testbench
keeps them on its side of the ports, and Guadiana-IOC integration notes
explain them for the chip.

- The core reset is applied together with the resets of the host link layer,
  the device fabric port and the shootdown source. Tracker tags are reused at
  once after a core reset, and a late response could otherwise be taken for a
  new transaction.
- The host link delivers snoop responses and host request messages to the
  host in the order in which they transfer at the block's ports, as if both
  channels fed one queue. The host applies a snoop's answer before it serves
  any later message of the same line.
- The host link delivers FILL and WRITE_ACK, and accepts host request
  messages, without waiting for ``host_snp_ready`` or for any snoop answer.
- On a part that needs ways disabled, no device request is offered after a
  core reset until the WAY_DISABLE write has been acknowledged. The reset
  clears the register, and a request accepted in the first cycle after it
  can allocate into any way before software can write it.
- ``scan_en`` is 0 in functional mode. It changes only while both clocks are
  stopped, and is stable at the pin 1.0 ns before the next edge of either
  clock.

Changes from release 1.1
------------------------

Release 1.2 adds WAY_DISABLE at 0x34, and ID reads 0x494F4302, the revision
0x02 in its low byte. While WAY_DISABLE holds zero, its reset value, the ports
and registers behave as in release 1.1 apart from the ID, and every miss
takes the victim that 1.1 gives it. With ways disabled the victim rules under
Hits and misses apply, a miss waits when every enabled way of its set is
pending, and a WAY_DISABLE write meets device requests as "Where requests
meet" says. Integration rules has one new rule, for the core reset of a part
that needs ways disabled.

Changes in release 1.2.1
------------------------

No port, register or behaviour changes. The rule for ``scan_en`` under
Integration rules now gives its settle time: it changes only while both
clocks are stopped and is stable 1.0 ns before the next edge of either
clock.
