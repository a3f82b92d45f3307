R12: extraction at the sign-off's resistance, and the overrun RTL
=================================================================

R12 rebuilt both levels at four threads in a scratch checkout from the committed partition flow, the RTL change for estimate overruns (R3-3) and the flow change below, and timed them with the sign-off's slack check alone (``--only slack``) and the project's flat timing and trunk report. It decided two things before the release run R13: the extraction change, and that the layout of the new RTL closes without further work.

Cause
-----

R11 signed off the top with 5.6 ps of hold at FF, at ``buffers[3].u_sbuf_ctrl.record_length[81]`` (scan input, launched by ``u_combiner.product_k3[0][25]``). The flow's own timing of that path on the same database read +46.4 ps. The difference sat in the capture clock: the sign-off gave ``clock_second_east`` 59.7 ps and the flow 37.6 ps. The two SPEF files of that net disagree by a factor of 3.6.

.. code-block:: text

   flow (router's extraction)       *D_NET second_east_clock 0.0404752   21 resistors, 812.6 ohm in all
   sign-off (OpenROAD extraction)   *D_NET second_east_clock 0.0249454   14 resistors, 2,904 ohm in all
                                    4 *80278:25 *80278:27 560.826
                                    7 *80278:31 *80278:33 944.23
                                   11 *80278:57 *80278:59 1094.67

OpenROAD, run by hand on the flow's DEF with the platform's via resistances, reproduced the sign-off's file to the last digit. Setting the cut resistances in the router's own session changed nothing in its extraction. The R11 flow had covered the gap with a hold margin 15 ps wider at the routed ECO, which cost 8,525 hold buffers and still left 5.6 ps.

Fix
---

Every routed stage and every timing view now writes its DEF, OpenROAD extracts it with the platform's via resistances (``flow/common/extract.tcl``), and the router reads that SPEF back. The routed ECO of the top aims 5 ps past the 10 ps hold margin. Flat timing and the views rest on the same extraction.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R07 / R11
     - R12
   * - partition: flow's routed setup and hold (ps)
     - +15.2 and +13.3
     - +20.7 and +13.2
   * - partition: sign-off setup and hold (ps)
     - +20.8 and +12.9
     - +20.8 and +13.1
   * - partition: hold buffers of the routed ECO
     - 509
     - 514
   * - top: hold buffers of the routed ECO
     - 8,525
     - 3,855
   * - top: sign-off setup (SS) and hold (FF) (ps)
     - +13.7 and +5.6
     - +25.3 and +14.5
   * - top: flat timing setup (SS) and hold (FF) (ps)
     - +15.2 and +13.3
     - +20.7 and +11.1
   * - block-wide core_clk skew at SS (ps)
     - 37.0
     - 77.0

The partition's figures now agree between the flow and the sign-off within 0.2 ps. Its routing up to the ECO was identical to R07's (``route.def`` compared equal), which also showed that the flow repeats exactly at a fixed thread count. The block-wide skew rose from 37 ps to 77 ps, still inside 100 ps, because the trunk's real resistance now shows: the top's gated region (69.3 ps) and the enable registers (63.5 ps) carry most of it. Each partition's own skew stayed at 7.3 ps.

Not checked in R12: everything but slack in the sign-off, and the bench of the overrun change, which ran separately (all top runs pass). The release run R13 repeats the whole sign-off.
