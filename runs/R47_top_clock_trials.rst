R47: the top's clock stage with fine gates
==========================================

Release 2.1 gives the top's registers fine clock gates, inferred by synthesis as in the partition: 89 gates
over 4,347 bits, once the transport stages and the combiner's pipeline load their data only with a valid
word. Release 1.1 tried fine gates at the top and dropped them (R19), because the top builds its trees net by
net below its trunk and the gated branches were not balanced. These trials rebuilt the top's clock stage
from release 2.0's partition (its build equals R46's digests) and the 2.1 netlist, each in a scratch build
folder at four threads, and judged each variant at the clock stage and at global route. The variants were
run from the flow of commit 097fc25 with the clock script changed as described. None is a sign-off.

The arrivals below are late rising arrivals at SS at the placement estimate, read after the clock stage's
repair at the clock pins of the top's 7,570 registers behind the top gate (``ring_master`` and its spare
flops left out). R45, whose databases equal R46's, gives the reference.

.. list-table::
   :header-rows: 1

   * - Variant
     - Gated against plain registers of their leaf (ps)
     - Top registers (ps)
     - Spread (ps)
     - Partition pins (ps)
     - Setup after the tree / global route (ps)
   * - R45 (release 2.0, no fine gates)
     - 
     - 417.8 to 480.7
     - 62.9
     - 238.6 to 239.7
     - +14.5 / -8.5
   * - R47a: gates as sinks of the leaf trees, then fed up their leaf tree
     - -11 to +166 (median +75)
     - 415.5 to 596.2
     - 180.7
     - 239.2
     - +3.8 / -12.5
   * - R47b: gated trees first, leaf trees balanced against them
     - -14.2 to +10.3
     - 577.3 to 642.6
     - 65.3
     - 239.3
     - +0.7 / +4.4
   * - R47c: as R47b, leaf trees without the tree builder's hold wait
     - -13.2 to +18.6
     - 480.4 to 537.2
     - 56.8
     - 238.7 to 239.2
     - +12.6 / not run
   * - R47d: as R47c, trunk limit 300 ps
     - -13.2 to +18.6
     - 484.6 to 541.1
     - 56.5
     - 313.3 to 314.4
     - +21.3 / +8.8

R47a is R19 again. The tree builder treated each gate's clock pin as a sink of its leaf tree, and the gated
registers came out up to 166 ps after the plain ones (median 75 ps). Moving each gate up its leaf tree, one buffer at a
time, to the level that the gate's own latency predicted did not help, because the wire from a higher buffer
to a far gate cost as much as the level gained. The gates and the trees behind them took 56 to 192 ps: ICGx1 adds 28
to 48 ps, and groups whose registers stand far apart (the centre registers of ``u_align_ctrl`` along the
south edge, 300 um wide, and the transport stages, 170 um) need up to four levels of buffers.

R47b builds the trees behind the gates first, in a tree builder call of their own, and the leaf trees in a
second call. The builder then counts the time behind each gate when it balances a leaf tree and leaves the
gated trees as they stand. Gated and plain registers of each leaf came within 15 ps. The whole top region
moved 125 ps later, though, because the builder also held each leaf tree back to the latest one, so that
paths into it would not miss hold (CTS-0957, 88 ps). The partitions, which the trunk limit held at 239 ps,
then stood far ahead of the top.

R47c turns that wait off for the leaf trees (``-no_tree_balance``), so that hold repair mends those paths
instead. The top region spread 56.8 ps, less than R46's 63.3 ps, about 50 ps later than in R46. Capping the
slew behind the gates at 50 ps (a side variant) spread it 65.1 ps, and letting the builder copy gates
(``-clone_clock_gates``) copied none.

R47d lets the partition taps follow the later top registers: the trunk limit rose from 215 to 300 ps, and each
tap took six delay buffers in place of two. The stage slacks were better than R45's at every stage, and the
routed ECO closed at +24.6 ps setup and +13.4 ps hold in the flow, with no router violation. The sign-off's
timing groups alone (``--only slack,clocks,electrical``) read +24.1 ps setup at SS and +13.4 ps hold at FF in
the functional mode. The sign-off's power check alone read the top's own cells at 17.73 mW against R46's 24.27
(flip-flops 6.82 against 11.88, clock gates 0.14 against 0.04, clock tree and logic 10.77 against 12.35). That
run read release 2.0's partition report, so its total left the partitions out.

The trunk plan report on R47d's routed layout (the router's extraction) failed, though. The routed trees
behind the gates came out far from the builder's estimate, and the top region spread 80.6 ps at SS (86.3 at
FF). The partitions, now delayed by their six buffers, stood at 524 to 556 ps against the top's 465 to 545,
their trunk at 309 to 314 ps against its 250 ps budget, and the top gate's enable register, held at its
16-buffer limit, at 437 ps. The block skew was 119.3 ps at SS and 111.2 at FF. A whole top sign-off of R47d
also failed its clock check on port skew: a scan-chain end among the centre registers of ``u_align_ctrl``
stood 44.1 ps after the mean of the port registers, against 41.7.

Both ends of the top region belonged to the centre registers of ``u_align_ctrl``. Their gates stood up to
180 um from their registers, since the placer does not weigh clock nets and had put each gate by its enable
logic, and synthesis splits one enable's registers over its gates by bit, so that one gate's registers lay
along 300 um of the south edge. Four more variants went back to the trunk limit of 215 ps and gave the top
gate's enable register up to 28 delay buffers:

.. list-table::
   :header-rows: 1

   * - Variant (trunk plan report, router extraction)
     - Top region, SS (ps)
     - Spread SS / FF (ps)
     - Block skew SS / FF (ps)
     - Trunk (ps)
     - Routed ECO setup / hold (ps)
   * - R47d, for comparison
     - 464.7 to 545.4
     - 80.6 / 86.3
     - 119.3 / 111.2
     - 314.0
     - +24.6 / +13.4
   * - R47e: gates of one enable net share out their registers in compact groups
     - 432.3 to 538.6
     - 106.3 / 95.9
     - 106.3 / 95.9
     - 235.4
     - +25.1 / +15.0
   * - R47f: as R47e with three tap buffers
     - 434.7 to 536.3
     - 101.6 / 96.8
     - 101.6 / 96.8
     - 254.5
     - +24.9 / +15.0
   * - R47g: as R47e, and each gate at the centre of its registers
     - 470.9 to 530.7
     - 59.7 / 55.1
     - 81.9 / 55.1
     - 237.2
     - +24.2 / +15.1
   * - R47h: each gate at the centre of its registers, without the sharing
     - 439.4 to 537.6
     - 98.2 / 76.1
     - 98.2 / 76.1
     - 233.9
     - +24.2 / +15.1

The sharing alone (R47e) moved 1,398 register clock pins between gates of the same enable net and left
the gates where the placer had put them; moving the gates alone (R47h) left the wide groups. Together
(R47g) they gave the top region 59.7 ps at SS, below R46's 63.3 ps, and the block 81.9 ps, with the trunk
inside its budget. Flat timing of R47g with the router's extraction read +23.1 ps setup and +7.2 ps hold,
and a top sign-off of its timing, power, clock, equivalence, gate-level, LVS, routing and placement checks
passed them all: +24.5 ps setup and +15.1 ps hold, and the top's own cells at 17.44 mW. The flow keeps R47g's
clock stage (commit 644daa9), and the layout built from that commit in the working build equals R47g's DEF.

Not checked in these trials: the remaining sign-off checks of R47g, which the release run covers.
