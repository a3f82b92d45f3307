R04 and R05: first whole sign-off runs of the partition
========================================================

R04 ran the whole sign-off of ``dpc_site`` on the layout of commit 0555c6c. Four checks failed:

.. code-block:: text

   FAIL  structure    5 of 6 items passed
           fail unread_input: 5 unread inputs not listed under [[allow]] what = "unread_input": fh_tuser[19], ... fh_tuser[23]
   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 1402 crossings with no [[crossing]] entry
   FAIL  rtl          4 of 5 items passed
           fail registers: 1 of 6732 registers' next states differ from the RTL: u_ring_node.site_enabled
   ERROR record       runs/signoff.csv has no row for dpc_site

- The unread inputs are the reserved tag bits, which the interface note says are ignored. They are now allowed, with that reason.
- The crossings had no entries. The configuration now lists each scheme: the three reset ports, the restart levels and handshake toggles, the Gray-coded FIFO pointers and error count, the FIFO words and the register sets held during the handshake.
- The rtl failure was real: the layout predated the change that holds a site until its own settings arrive after a core reset. The layout was rebuilt.
- The record needed a first run with ``--record``.

R05 repeated the run with ``--record`` on the rebuilt layout. Only crossings failed, on two items:

.. code-block:: text

   fail synchroniser/...: stage 1 of 2 (u_ring_node.u_snapshot.u_to_ring.stage[0]) must feed one flip-flop
        of its own clock and nothing else, and feeds scan_out[0], u_ring_node.u_snapshot.u_to_ring.stage[1]
   fail synchroniser/u_ingress.u_read.read_pointer: logic between stage 1 and stage 2 takes
        u_ingress.u_write.u_control.stage[1][1] (a clear or an enable goes under gated_by)

Two chains ended on a synchronizer's first stage. The flow's test followed one driver back from D and stopped at the AND gate of the synchronizer's clear, so it missed them. It now searches a few gates of the D cone. The pointer synchronizers are cleared by the FIFO restart, which now stands under gated_by. After both fixes the crossings check passed all ten items.

.. list-table::
   :header-rows: 1

   * - Figure
     - R04
     - R05
   * - checks passed
     - 22
     - 26
   * - setup slack, worst mode and corner (ps)
     - +26.9
     - +23.3
   * - hold slack (ps)
     - +11.3
     - +11.8
   * - power (mW, workload)
     - 16.23
     - 16.21
   * - synthesized cells
     - 37,892
     - 38,234
