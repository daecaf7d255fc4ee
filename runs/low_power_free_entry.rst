Release 1.3.2: a reallocation dropped once an entry is free
===========================================================

Release 1.3.1 dropped a pending reallocation only when a device op took an
entry. The request that waits for the reallocation is held until a tracker
release or a drain's end (``device_hold`` in ``pipe_ctrl``), and the quiesce
blocks device issue, so the only op that could take an entry freed by a
snoop or an eviction could not issue before the walk started. The
reallocation then walked a live page although an entry was free. In the
common timing a snoop accepted one edge before the load was enough: the
load decides first, finds the table full and is held, the snoop frees its
page's entry a few edges later, and the walk drains another page and holds
every device request for about 140 edges.

The fix is ``eco/low_power/free_entry.patch``, applied after
``repairs.patch``. The drain sequencer takes the table's free flag
(``xlat_free_valid``, port ``entry_free``), and in the quiesce a
reallocation is dropped once the flag is set or the request has been
cleared by a take. The drop is also taken in the cycle that would start the
walk. A first version gave the start priority, and in the ``unneeded_drain``
sweep with the snoop at the load's edge the entry became free in exactly
the start cycle, so the walk still ran. A drop clears the request, returns
the drain to idle with the victim's turn given back, and drives
``drain_done`` like a drain's end, which wakes the held requests. A walk
that has started runs to its end. The gating proof's reference (``make
lp-ref-src``) takes the patch as well.

Case freed_entry
----------------

``eco/low_power/tb_free_entry.patch`` adds case ``freed_entry`` to run
``repairs``, after ``unneeded_drain``. After a flush every entry is made
live by a full-line store through its own page {5, 0x300 + k}, and page 7
gets a second, clean line. A snoop of L, the only line of page 5, is
accepted at edge 0, a load of X through the new page {5, 0x332} at edge 1,
2 or 3, and one edge behind the load a partial store (mask 0xF0) of a new
line through page 7, a load miss through page 3 or a load hit through page
3. No trial may walk, drain a page or send a WRITE_LINE of a table line,
the load must be answered OKAY, and the request behind must be answered (the
load miss: send its READ_LINE) within 16 edges of its acceptance. The
acceptance edges and the set-up are checked as bench faults. Only the
trials with the load at edge 1 reach the fault, since with the load later
the entry is already free when it decides.

Two more trials hold ``host_req_ready`` low for 40 edges from the snoop's
acceptance, with the load at edge 1 and the partial store or the load hit
behind it. Neither the SNOOP_WRITE of L nor a READ_LINE can be sent in that
window, so no tracker entry is freed and only the drop can wake the held
load. Without them the drop's wake went unseen, because the snoop's own
tracker release a few edges later woke the load as well (sign-off's mutant
draw on the first version of the case left ``realloc_dropped`` stuck at 0
in ``drain_done`` surviving). A bench fault checks that L was answered by a
SNOOP_WRITE after the window.

The 1.3.1 copy is ``make lp-bench LP_DIR=build/lp131
LP_REPAIRS=eco/low_power/repairs.patch``, and ``make lp-bench-16`` with the
same arguments gives its 16-entry table.

.. list-table::
   :header-rows: 1

   * - run
     - 1.3.1, 30 entries
     - 1.3.2, 30 entries
     - 1.3.1, 16 entries
     - 1.3.2, 16 entries
   * - ``freed_entry``
     - fails, 20 errors, 5 of 11 trials walk
     - passes, no trial walks
     - fails, 20 errors
     - passes, no trial walks
   * - other cases of ``repairs``, other 14 runs
     - pass
     - pass
     - cases pass (other runs not run)
     - cases pass (other runs not run)

On 1.3.1::

  freed_entry: snoop at edge 0, load at edge 1, partial store through page 7 at edge 2: walk up to edge 135, READ_LINE of X at edge 142, request behind answered 142 edges after its acceptance
  ERROR cycle 32940: freed_entry: snoop at edge 0, load at edge 1, partial store through page 7 at edge 2: reallocation walk from edge 8 to 135, though page 5's entry was freed
  ERROR cycle 32940: freed_entry: snoop at edge 0, load at edge 1, partial store through page 7 at edge 2: page 00000000030c drained

On 1.3.2::

  freed_entry: snoop at edge 0, load at edge 1, partial store through page 7 at edge 2: no walk, READ_LINE of X at edge 10, request behind answered 10 edges after its acceptance
  freed_entry: snoop at edge 0, load at edge 2, partial store through page 7 at edge 3: no walk, READ_LINE of X at edge 7, request behind answered 6 edges after its acceptance
  freed_entry: snoop at edge 0, load at edge 1, load hit through page 3 at edge 2, host_req_ready low for 40 edges: no walk, READ_LINE of X at edge 44, SNOOP_WRITE of L at edge 42, request behind answered 10 edges after its acceptance

With the drop's wake taken out (``drain_done`` driven by ``finish`` alone)
only the held trials fail, at 30 and at 16 entries::

  ERROR cycle 36578: freed_entry: snoop at edge 0, load at edge 1, load hit through page 3 at edge 2, host_req_ready low for 40 edges: request behind answered 48 edges after acceptance, limit 16

The load miss behind waits for its fill, so its answer came 16 to 25 edges
after acceptance with no walk, and the case times its READ_LINE (5 to 10
edges) instead.

Case unneeded_drain
-------------------

The 1.3.1 case sweeps a snoop that frees page R's entry over edges -2 to 2
of a held load's acceptance and a WRITE_ACK over -1 to 1. It fails only
when the load took an entry and a walk still ran, and it needs both
outcomes in the sweep. On 1.3.2 it passes with fewer walks:

.. list-table::
   :header-rows: 1

   * - snoop edge
     - walks on 1.3.1 (WRITE_ACK at -1, 0, 1)
     - walks on 1.3.2
   * - -2
     - none
     - none
   * - -1
     - at -1 and 1
     - none
   * - 0
     - at -1 and 1
     - none
   * - 1, 2
     - all three
     - all three

With the snoop one or two edges after the load the walk has started before
the entry is freed, so those walks are right.

Planted faults
--------------

Sign-off's faults check gains ``free_entry_ignored``, which leaves the free
flag out of the drop. The repairs run fails on it in ``freed_entry``, with
five of the eleven trials walking (20 errors).

The 1.3.1 fault ``realloc_kept`` kept a request that a take should clear.
On 1.3.2 that change alone leaves every bench result as it was: a device op
takes an entry only while the table shows one free, which in a
reallocation's quiesce drops it in the same cycle, and in any other drain
state the drain's end clears the request. We changed the fault to keep every
reallocation whose walk has not started (the drop term tied low). The
repairs run fails on it in ``unneeded_drain``, where two trials walk after
the load took R's entry, and in ``freed_entry`` (20 errors). The take term is therefore no longer held by any
bench case, and the reasoning above is not backed by a proof.

Run times
---------

``make lp-bench``, all 15 runs on 1.3.2, took 2.76 s (``repairs`` 0.49 s),
and ``make lp-bench-16`` 0.37 s.

What was not checked
--------------------

The fault builds were run at 30 entries only. On 1.3.1 and on both faults
the held trials fail because a walk runs, so they add nothing there to the
failures of the other trials. No
case makes a request take an entry while another waits for its
reallocation, and the 16-entry table is still checked by the repairs run
alone. Nothing in the bench observes which entry the load took. The case
infers the freed one from the full table, no walk, no drain and an OKAY
answer.
