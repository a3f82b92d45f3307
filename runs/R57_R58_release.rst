R57 and R58: release 2.5, joining after a long hold-off
=======================================================

The fault
---------

Release 2.4 compares slots by their 5-bit tags modulo 20 in ``align_ctrl``: a slot 1 to 9 ahead of the last
RE started reads as later, every other one as behind. While the block holds off the active sites' fronthaul
(a demodulator stall, or the buffers filling behind a late site or a held word), a site that is not held off
runs on, and its lead over the last RE started grows without bound. At 10 to 19 slots its words read as behind
and are discarded; at 20 to 29 slots they read as 0 to 9 later, and the site joins 20 slots early.

The input that showed it (``held_join_tb`` case F, below): sites 0 and 1 with the same stream and no skew, 2
PRBs, one beat every 6.5 cycles, slot s = 20; site 1 disabled, site 0 combined alone; ``dmd_tready`` low
from the cycle after the demodulator takes (s + 1, 1, 0); site 1 enabled as its radio head begins slot s + 12
(47,799 cycles into the stall); ``dmd_tready`` high 2,989 cycles after site 1 took the first beat of slot
s + 22 (a stall of 94,364 cycles). On release 2.4 (commit 75a50a6, ``make unit-fail-release-24``) site 0 is
dropped on an estimate overrun at the end of slot s + 1, and 3,276 cycles after ``dmd_tready`` rose RE
(s + 2, 0, 0) goes out with sites 0 and 1: site 1's word of slot s + 22, tagged s + 2, summed with site 0's
word of slot s + 2.

The mend
--------

A first version (not released) counted any hold-off of an active site as a backlog of unknown size and kept
every site that restarted after it out until the last RE started was forgotten. It passed case F, but the top
bench failed two of its 20 runs (``late``, seed 6: site 3 did not rejoin after its late drop;
``fullbuffer``, seed 8: sites 2 and 3 did not rejoin after their disable with the buffers full), because a
hold-off of a few thousand cycles left rejoining sites out with continuous traffic. A hold-off that short
cannot put a site 10 slots away, so the mend counts it:

- ``align_ctrl`` counts, in periods of 1,024 cycles, the periods in which an active site's symbol buffer was
  full while its partition offered an RE (``dpc_top`` registers that flag beside each buffer). The count
  restarts when the last RE started is forgotten. Up to 4 periods no site can lie 10 slots from the last RE
  started at the shortest slot that the ports allow (1,935 cycles), with the arrival skew and a symbol buffer
  added.
- Beyond that a site's lead is tracked from a point at which it was small and is lost on a restart, on
  discarding the first word of a later slot, after 16 to 17 periods of 2,048 cycles without a word, and on a
  jump of its words or of the combined starts by more than one slot. A site whose lead is lost discards every
  word, holds none, never counts as waiting, and joins only alone while no site is active and no joining
  site's lead is known.
- The lowest such site measures the slot length on its own stream while no active site is held off: at most
  5 slots in the counted periods plus 9 proves the count, and every lead is known again until the next
  hold-off.

The first measured version (per-site windows and 20-bit counts) left the top's cells at 53.62% of the
released outline's core, over the floorplan's 53.5% band, and the floorplan stage stopped on the pin file
(372 pins off the die's edge of a grown outline). Shared periods, one measurement at a time, the previous
word's tag in the centre register instead of a slot register per site and equality tests instead of
modulo distances brought it to 53.51%, then 53.49%, inside the band on the released outline.

Tests
-----

``held_join_tb`` (unit testbench at the ports of ``dpc_top``) gains three cases; A to E are unchanged:

- F: the issue's input above. No RE names site 1 once site 1's radio head has gone two slots past the RE's
  slot (LAG), every RE of slots s + 2 to s + 4 that is sent carries site 0 alone (SITES), and the stream
  reaches slot s + 85 (OUTPUT). Fails on release 2.4 with LAG and SITES.
- G: as F with a stall of 12,000 cycles and site 1 enabled 6,000 cycles into it. The hold-off exceeds 4
  periods, site 1's measurement proves it, and site 1 joins (JOIN) with no LAG. Passes on release 2.4 too,
  where site 1 joins as well; it guards the measurement.
- H: as F with one beat every 7 cycles and the stall ending 32 slots into site 1's stream. Site 0's radio
  head then delivers its backlog at the start rate and its buffer drains, so site 1's measurement ends inside
  the run while site 1 is still more than 20 slots ahead: it shows more than 5 slots and site 1 stays out.

Added after the release run's commit, on the same RTL:

- I: both sites enabled, site 0's radio head 1,200 cycles behind (so site 0 stays out, discarding), a stall
  as in F, and an outage of site 0's radio head from its next symbol to its slot s + 21, whose tag reads as
  the slot of the last RE started, so the outage leaves no jump in site 0's tags. Site 0's lead is lost for
  want of a word (17 periods of 2,048 cycles) and it stays out (LAG, up to slot s + 8). The faulty copy
  ``align_idle_keeps_lead`` fails it: slot s + 2's first RE goes out with site 0's word of slot s + 22.

Faulty copies in ``make unit-fail-demo`` that fail the bench: the hold-off never counted (LAG, SITES), a
restart keeping its lead (LAG, SITES), every measurement proving (H: LAG at slot 67 with site 1's radio head
at slot 87), and no measurement proving (G: JOIN). A copy that lets a site whose lead is lost join an active
site passed the bench in the first measured version, because in F and H such a site never finds its slot
start beside an equal reference at a start; it is not in the demonstration, and the guard stands untested by
a failing copy.

R57: trials in the development folder
-------------------------------------

R57 built the partition from commit 561056a's sources (unchanged since R50) and the top four times at the
working tree, four threads:

- the first, unreleased version: routed, not timed further;
- the first measured version: floorplan stopped, 53.62% against 53.5%;
- 53.51%: floorplan stopped again;
- 53.49% (the released RTL, commit 41532f7): routed, setup +25.25 ps and hold +14.99 ps at the flow's
  extraction after the ECO stage; the floorplan check passes (53.49%, 60,137.9 of 112,422.1 um2).

On that layout the sign-off's extraction alone (``signoff run --only parasitics``, 19 min 34 s) and
``make handoff`` regenerated the hand-off constraints, now counting the ``core_clk`` budgets from
``buffers[2].u_transport.word_out[108]`` and the ``ring_clk`` budgets from
``u_ring_master.ring_site_enable[3]`` (commit b53060f).

The functional sign-off subsets on the released RTL (``signoff run --only bench,coverage,mutants``): bench
20 of 20, coverage 3 of 3, mutants 27 of 30 caught (one more proved equivalent) and 17 of 20 in control
logic. Survivors 6, 15 and 92 are release 2.4's draw numbers' kinds (a correlator tap bit, a late timer bit,
a loop-late count bit); survivor 105 is the ``enable_sync`` change of ``fh_ingress_write`` (104 in R55's
draw). Two are new:

- 10: ``sent_quiet`` stuck at 0 where it forgets the last RE started. The same change as a faulty copy fails
  ``outage_join_tb`` (4 errors), so a unit testbench catches it.
- 93: the idle count of site 0's lead reset while the count is over, so an outage never loses site 0's lead.
  No test of the release run's commit caught it. ``held_join_tb``'s case I, added after that commit (below),
  drives such an outage, and the same change as a faulty copy (``align_idle_keeps_lead``) fails it.

R58: release run
----------------

R58 is the release run of release 2.5: a clean checkout of commit b53060f beside the project, an empty build
folder, and ``make -k signoff THREADS=4 SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10``, from 23:06 to 01:21
(2 h 15 min). make ended with exit status 0: no target failed.

- The partition was rebuilt equal to R55's digests (and so to R50's) in all ten files and signed off
  (SIGNOFF PASS, 27 checks, setup +19.7 ps, hold +10.1 ps, 10.32 mW, IR 0.246%, mutants 30 of 30 and 18 of
  20), and every one of its own checks passed, the unit testbenches and their fail demonstrations among them
  (``held_join_tb`` with cases A to H, and ``unit-fail-release-24``).
- The top's DEF equals R57's last trial. SIGNOFF PASS, 29 checks: setup +25.5 ps (``u_combiner`` operand to
  product), hold +15.0 ps, port skew of ``core_clk`` 30.4 ps at SS against 41.7 ps (R55 37.7), IR 0.553%,
  101.72 mW with the SRAMs, mutants 27 of 30 and 17 of 20 with the survivors of R57's draw.
- The top's own checks all passed: scan shift (80 chains, 19,835 bits), reset after shift, gate coverage,
  the four-state run, SLVT (13.6% own cells, 17.5% block), floorplan (53.49%), flat timing +19.72/+10.05 ps
  at 833.3 ps and +75.28/+10.05 ps at 888.9 ps, the trunk report (insertion 522.2 ps at SS, block skew
  82.1 ps, the top region 82.1 ps), ``scan_en`` arrival, the spare cell report (651 gates, 1.55%, all free),
  ECO readiness (45 of 4,532 control D pins and 0 of 91 fine-gate enables cannot take a one-gate insertion,
  against 85 and 1 in R55), the proofs, the timing table by class and the IR share (0.799%).
- The hand-off passed: constraints equal to the committed ones (commit b53060f) and 14 view checks. The
  release's digests are in flow/eco/R58_digests.txt (``make base-reference`` on R58's folder), and the ECO
  base stage now defaults to release 2.5 and R58.
- Power by class of the top (``scripts/gating_power.py``): flip-flops 8.035 mW, clock gates 0.156, clock
  tree 6.429, logic 5.346, so the top's own cells take 19.97 mW against release 2.1's target of 19.4 mW
  (R55 19.91).

runs/excerpts/ holds R58's sign-off summaries, flat timing at both periods, the trunk summary, the power by
class, the timing table by class, the readiness table, the top's spare cell report and the bench CPU
tables (timed after the run, four runs side by side per table and both tables at once).
