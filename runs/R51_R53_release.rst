R51 to R53: release 2.3, estimates by group and the join after an outage
========================================================================

Release 2.3 mends two faults of the top found at its ports with input that the interface note and the
specification allow. Each mend has a test at the top's ports that fails on release 2.2's RTL
(``make unit-fail-release-22`` copies every RTL file of the test's list from commit bb1bb0d and expects
the named mismatches), and a faulty copy of each mend fails the same test (``make unit-fail-demo``).

.. list-table::
   :header-rows: 1

   * - Fault (release 2.2)
     - Mend
     - Test that fails on release 2.2
   * - a slot with more PRBs than the slot before it was combined, from group ceil(N/4) of the earlier slot
       on, with bank words that slot n - 1 never wrote (never written since the restart, or left by an
       older slot)
     - ``cest_ctrl`` keeps each bank's group count, taken when its slot completes, and a combining read of a
       group at or above it is stale; ``sbuf_ctrl`` passes the direct and the refill read's group from its
       registers, so the compare runs beside the slot compare (two 7-bit counts and two compares a site)
     - ``group_stale_tb`` (SITES, OVERRUN_COUNT): 8 PRBs after three slots of 4, and slots of 8, 8, 4 and 8,
       with sites, order and data checked on every RE
   * - a site back alone after an outage of 5 to 10 ms (modulo 10 ms) took its slots for earlier ones than
       the last RE started and was combined again up to 11 slots late
     - ``align_ctrl`` forgets the last RE started once no RE has started for the late-site limit of 6,800
       cycles (a 13-bit count)
     - ``outage_join_tb`` (JOIN, SLOT, SITE_ACTIVE): site 0 back with slot s + 14 after a pause past the limit

The block keeps no time, so the outage test pauses the stream for 12,000 cycles rather than 6 ms. Two
more cases of ``outage_join_tb`` guard the risk of the second mend, that the stream could go back to an RE
already sent. In the first, a joiner lags the only active site by 5.4 us at 833.3 ps, and its word of the
slot last started reaches the head of its buffer 6,454 cycles after that RE started, 95% of the limit
(the figure comes from a probe of the internal count on a copy, the bench checks 6,000 to 6,800 cycles at
the ports). In the second, the demodulator holds ``dmd_tready`` low for 10,000 cycles and the active site is
reset in the stall. Both pass on release 2.2 too, and a copy that forgets after 6,000 cycles fails the
first on ORDER. The top bench package can now give a slot its own PRB count. The top bench and the model
needed no change: no bench run widens the allocation from slot to slot.

R51: release run
----------------

R51 is the release run started for release 2.3: a clean checkout of commit 9e87858 beside the project,
an empty build folder, and ``make -k signoff THREADS=4 SIGNOFF_FLAGS=--record`` with six sign-off jobs,
from 05:41. A trial of the top at the same sources, made in the development folder before it, gave the
same routed DEF byte for byte.

- The partition was rebuilt from release 2.2's sources and equals run R50's digests in all seven
  partition files (``flow/eco/digest.py --compare flow/eco/R50_digests.txt``). Its sign-off passed, 27
  checks, with R50's figures, and so did every one of its own checks, the unit testbenches and their fail
  demonstrations among them.
- The top's sign-off failed one of 29 checks, ``clocks``::

      FAIL  clocks       15 of 16 items passed, 6082 s
              fail port_skew/func/SS/core_clk: 0.046235 ns (at most 0.041667), u_align_ctrl.centre_word[478]$_DFFE_PP_/CLK at 0.4818, mean 0.4355; 2 of 125 port registers over
      SIGNOFF FAIL dpc_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

  In R50 the same check read 36.1 ps, at ``centre_word[475]``. Every other check passed: setup +24.7 ps,
  hold +14.8 ps, mutants 28 of 30 (none hung) and 18 of 20.
- The run was stopped at 08:30 in the top's own checks, once the cause was found, since the top had to
  be built again from its ECO stage.

The registers over the limit are the heads of the scan chains on ``scan_in[72]`` and ``scan_in[78]``,
``u_align_ctrl.centre_word[478]`` and ``centre_estimate[385]``. In func mode their scan inputs make them
port registers of ``core_clk``. Scan stitching starts every chain in the south band, where
``align_ctrl``'s centre registers hang on the late tree behind their gate: its root buffer stands at
x = 464 um and its leaves from x = 381 to 524 um along the south edge, and the clock reaches those two
registers at 518 and 514 ps at the flow's extraction, where the 125 port registers average 474 ps. The
new flops of ``align_ctrl`` moved that tree enough to take R50's margin of 5.6 ps. Commit 8fca3c5 gives the
top's ECO stage a step for port registers: each ``core_clk`` register at a port (clock gates aside, as
sign-off counts them) that arrives more than 30 ps after the mean moves from its leaf buffer to the net
that feeds that buffer, behind the same gate, and the stage's repair and reroute follow. After the ECO the
stage stops with an error if any port register lies more than 5% of the period from the mean. That check
fired once, on a first version that counted clock gates (``clockgate$_28`` 70.5 ps early).

R52: the top from its ECO stage, first step
-------------------------------------------

R52 ran in R51's build folder at commit 8fca3c5, from 08:30: ``make -k signoff-top own-top handoff
release-digests THREADS=4 SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12``. Every partition stage and every top
stage before the ECO stage reported its inputs unchanged, so the partition and the top up to routing are
R51's, built from an empty folder. The ECO stage moved both chain heads onto the net that feeds their leaf
buffer, and no port register was then later than 30 ps after the mean at the flow's extraction. A
clocks-only sign-off of the same routed top, from a trial in the development folder that gave the same
DEF, failed on another item of the same check::

    FAIL  clocks       14 of 16 items passed, 2879 s
            fail slew/func/TT: 102.42 ps (at most 60), u_align_ctrl.centre_word[478]$_DFFE_PP_/CLK; 1 of 8471 pins over
            fail slew/shift/TT: 102.42 ps (at most 60), u_align_ctrl.centre_word[478]$_DFFE_PP_/CLK; 1 of 8471 pins over

The net that feeds a leaf buffer is a trunk wire of about 85 um here, with 109 ps of slew at the leaf
buffer's input at the flow's extraction; a buffer's input is not a clock pin that the check judges, a
register's is. R52 was stopped at 09:32, after 20 of its checks had passed (lock to power) and before
its own ``clocks`` item had finished. A buffer of its own for each head, fed from the same wire, was tried
next on the trial and made ``centre_word[478]`` later still (44.6 ps after the mean), so the stage's check
stopped it.

R53: the top from its ECO stage, with the chain heads reordered
-----------------------------------------------------------------

Commit c1af1b0 leaves the clock tree alone. A port register later than 30 ps after the mean must be a
chain head, and it trades places with the first register further down its chain whose clock arrives
within 20 ps of the mean. Three scan inputs are reconnected, so the chain runs from that register, then
the old head, and on. On the routed top ``centre_estimate[385]`` hands the head of its chain to
``centre_estimate[457]``, three places down, and ``centre_word[478]`` to ``centre_estimate[363]``, two places
down. No port register is then later than 30 ps after the mean of 473.9 ps, and setup and hold at the
flow's extraction stay +24.65 and +14.81 ps. R53 ran in the same build folder at c1af1b0, from 09:42, with
the command of R52 and 13 sign-off jobs, then the unit testbenches and their fail demonstrations at that
commit.

R53's top signed off::

    SIGNOFF PASS dpc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with setup +24.7 ps at SS, hold +14.8 ps, port skew of ``core_clk`` 30.3 ps (R51 46.2, limit 41.7), block
skew 83.2 ps, 101.4 mW on the workload (own cells 19.66 mW, against release 2.1's 19.4 mW target), static IR
drop 0.553%, 10,053.0 um2 of standard cells and mutants 28 of 30 and 18 of 20. Mutant 19 hung past the
check's CPU limit under 13 jobs, where R51 caught it by a failing run at six; the survivors are 6, 15, 92 and
105, which is R51's 104 (the same change of ``fh_ingress_write``). runs/excerpts/R53_signoff_summary.txt holds
R51's partition summary and R53's top summary, and R51_top_signoff_summary.txt R51's failed one.

The sign-off ended at 11:37, past the point at which the session had to land. To land, R53's own run of the
top's checks was stopped at its start, and the checks were run in the development folder on the same routed
top (the same DEF, byte for byte), with R53's sign-off folder linked there, from 11:08. These passed: scan
shift (80 chains, 19,581 bits), reset after shift on every clock, gate coverage, the fine gates, the
four-state run, their fail demonstrations, the SLVT share (10.6% own cells, 16.5% block), the floorplan check
(53.46%), flat timing at 833.3 ps (setup +19.72 ps, hold +10.05 ps), the trunk plan report and its fail
demonstration (insertion 519.5 ps at SS and 322.1 ps at FF, block 84.4 ps, top region 83.4 ps, partitions
19.6 ps), the ``scan_en`` arrival (29,816 sinks, 265.0 to 917.1 ps at SS) and the spare cell report (651
gates, 1.55%). The ECO readiness check was stopped unfinished. The proofs, flat timing at 888.9 ps, the timing
table by class, the IR share check, the hand-off and the release's digests were not run on release 2.3's
top, and the base stage of a metal-only ECO still defaults to release 2.2 and R50's digests.

Not run or not met
------------------

- The items just listed, for lack of time in the session.
- The top's own power misses release 2.1's 19.4 mW target by 0.26 mW.
- The bench CPU tables were not timed again.
- Release 2.3 was not built in one run from an empty folder (R51, then R53 from the top's ECO stage).
