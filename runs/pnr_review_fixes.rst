Placement margin after the review fixes
=======================================

The RTL for the second review (44cd48c: the stale mark for shootdown-held
requests, the dirty-line hand-over and the registered tracker release) was
taken through synthesis and placement in a fresh export with ``make synth
pnr-place THREADS=3 PNR_THREADS=3``. Placement fell from +66.9 ps (run of
9c80e7f) to +15.8 ps, far under the 80 ps margin, and over 400 endpoints
were below it where there had been seven.

We timed the placed DEF again in OpenROAD at SS with the fitted wire values,
with every endpoint under 80 ps listed. Three causes stood out:

- The hand-over's pointer compare ran after the hit-way mux, and its result
  feeds the queue's rewind, so ``u_pipe_ctrl.p2_line`` reached
  ``u_dev_port.issued`` through about 40 cells (+15.8 ps). The valid and
  dirty vectors and ``dev_req_ready`` sat on the same cone.
- The stale mark of an arriving request compared ``dev_req_pasid`` and
  ``dev_req_vpn`` with the range behind the 460 ps input budget (+38.4 ps).
- ``host_req_ready`` still reached ``u_host_tracker.entry_state`` through
  the sending-state transitions (+23.9 ps). Registering the release had only
  moved the worst host input from ``host_snp_rsp_ready`` to this one.

Commit 26ad6cb compares the pointer in every way beside the tag compare,
loads the arriving request's mark on the queue entry's gated clock, and lets
an entry leave its sending state one cycle after the transfer. The same
placement then gave +94.4 ps with no endpoint under 80 ps, and 50,070 cells
against 50,927.

.. list-table::
   :header-rows: 1

   * - RTL
     - cells
     - placement WNS
     - endpoints under 80 ps
   * - 9c80e7f (before the review)
     - 50,444
     - +66.9 ps
     - 7
   * - 44cd48c
     - 50,927
     - +15.8 ps
     - over 400
   * - 26ad6cb
     - 50,070
     - +94.4 ps
     - 0

These were placement runs only. The layout after them is in the record of
the whole sign-off run that follows.
