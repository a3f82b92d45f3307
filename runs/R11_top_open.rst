R11: the top's second whole sign-off
====================================

R11 ran the whole sign-off of ``dpc_top`` with ``--record`` on the layout rebuilt after R10, in which the clock and ECO stages connect every late cell to the supplies and the partitions' crossing bounds live only in the flat timing's constraints. The bench was the committed twelve-run one. Every check passed but sdc, whose two items stand in signoff/pending:

.. code-block:: text

   PASS  mutants      2 of 2 items passed
   PASS  grid         7 of 7 items passed
   PASS  exceptions   3 of 3 items passed
   OPEN  sdc          23 of 25 items passed
   PASS  ir           2 of 2 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF OPEN dpc_top (not signed off): 28 passed; open: sdc

.. list-table::
   :header-rows: 1

   * - Figure
     - R10
     - R11
   * - checks passed
     - 24
     - 28
   * - static IR drop
     - not computed
     - 0.642% (share 1.5%)
   * - IR drop of both levels together (own check)
     - not judged
     - 0.882% (limit 2%)
   * - setup and hold slack (ps)
     - +13.7 and +5.6
     - +13.7 and +5.6
   * - power on the workload (mW)
     - 159.2
     - 159.2, of which 137.9 the SRAMs at 3 mW each and the partitions

The open sdc items are the scan ports' functional budget (see R10). The console summary is in runs/excerpts/R11_dpc_top_signoff.txt.
