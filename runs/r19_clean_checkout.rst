Clean-checkout run: stopped in the ECO's first repair round
============================================================

Run r19 is ``make signoff`` from a fresh clone of main at e006c2e (its
build inputs are those of 1ec4a72; e006c2e changed only this folder and
the plan's text) with an empty build folder, started in the first minutes
of a session at the pinned thread counts (8 for the front end, the tree
and the global route, 10 for the detailed route, 12 for the ECO). It
rebuilt synthesis, floorplan, placement, the tree, the global route and
the detailed route, took the ECO's first session to its end, and then
stopped in the first repair round (round 2) with DRT-0206 in that round's
detailed route. ``make signoff`` exited with status 2 after 3 h 42 min
(``/usr/bin/time``). No final database, views, own checks or whole
sign-off run came from it, so it is not the release run.

Stage times
-----------

From the flow's log and result file times on this machine:

===========================================  ===============  ============
Stage                                        Time             Run r17
===========================================  ===============  ============
synthesis                                    2 min            kept
floorplan                                    2 min            2 min
placement                                    41 min           42 min
import and clock tree                        11 min           8 min
global route with the repairs and antennas   52 min           18 min
detailed route and fill                      48 min           45 min
extraction of the routed database            2 min            n/a
ECO first session                            41 min           1 h 17 min
extraction of the first session's result     2 min            n/a
ECO repair round 2, to its stop              21 min           n/a
===========================================  ===============  ============

Global and detailed route
-------------------------

The global route repeats run r18's figures: the antenna repair on the
global routes found 1,186 violations and inserted 1,492, 118, 18 and 5
diodes (1,633, as in run r18), and after its repairs the step reports
worst setup 0.00 ns and worst hold -0.13 ns, the hold figure being the
removal check of u_core/shadow_omega[1] RESET_B that the ECO's
stubborn-hold step takes. The detailed route ended with 0 violations
after 4 optimization iterations (59, 20, 20, 0), and the flow's antenna
check after it found 92 nets.

ECO first session
-----------------

From its log (logs/sky130hd/pqr/eco/eco.log in the run's build folder):

- bypass_clk took four input buffers over 1,548 um, which run r18's first
  session had left out;
- the clock slew guard stepped three cells (clock_leaf_clk_110 from
  clkdlybuf4s15_2 to clkbuf_4 at 0.252 ns, and clock_leaf_lite_clk_123
  twice, at 0.232 and 0.242 ns);
- the balance on extracted arrivals made 93 swaps and 241 pad stages
  (late arrivals 4.454 to 5.104 ns before, 4.645 to 5.104 ns after;
  run r17's second session: 154 pad stages);
- 242 trunk nets took the rule, one stubborn hold cell went in, and the
  timing repair changed 474 cells with 695 nets rerouted;
- the antenna rounds added 237 and 15 diodes (run r18: 262 and 15; run
  r17: 7,337, 2,144 and 952).

The session's own timing repair ended at +0.048 ns setup and -0.063 ns
hold (the removal pin above, which its stubborn-hold step then took), on
extracted parasitics with estimates for the new nets.

Repair round 2 and the stop
---------------------------

The round read the first session's result with its own extraction
(ss and ff). On it the worst setup slack at ss was -1.26 ns (TNS
-100.35 ns) and hold 0.00 ns, and 95 pins were over their slew or
capacitance limit. The round's summary line printed setup and hold as
-0.000 and 0.000 ns: it reads ``sta::worst_slack_cmd``, which returns
seconds, and formats the value as ns; the decision to repair used only
the sign and was right, but the printed figures are wrong (a fault of
the round's report, not yet fixed). The round then balanced again (12
swaps, 86 pad stages), repaired (repair_design at 35% slew margin
resized 881 cells and added 150 buffers; repair_timing reached +0.030 ns
setup, hold +0.098 ns), and after its second slew repair reported worst
setup -0.06 ns and hold +0.10 ns on estimates. It changed 1,557 cells
and sent 4,148 nets to be rerouted (the first session: 474 and 695).

The detailed route of those nets started at 10,866 violations and came
down to 2,644 and 2,391 in the next two iterations; in the third the
router reported that clock_tree_clk_182_net, a trunk net from
clock_tree_clk_182 to six tree buffers, no longer reached the A pin of
clock_tree_clk_181 (1 pin not visited, 57 guides), and the route stopped
with DRT-0206 (checkConnectivity). In the first session's result that
net carries the trunk rule and a wire, and clock_tree_clk_181 is the
same clkbuf_8 at the same place, so the cell itself was not changed by
the round. What took the net's connection is not yet found; the
candidates read from the log are a pad stage or swap of the round's
balance on another load of the net (which reroutes it whole under the
trunk rule inside 4,148 rerouted nets and thousands of violations), and
the round's reroute being about six times the first session's.

The round's -1.26 ns stands against sign-off's own judgement of the
same database below (+0.095 ns), so it is not a loss of the first
session but a reading of the round.

Judgements on the run's databases
---------------------------------

Sign-off's items were run on two of the run's databases
(``signoff run signoff/pqr.toml -D stage=... --only ...``, signoff 1.6d):

- The routed database before the ECO (``stage=base/5_route``, antenna,
  electrical, slack; -j 8): slack 41 of 42, setup +0.086 ns, the one miss
  removal at ss, -0.065 ns from u_rst_core/second_stage to
  u_core/shadow_omega[1] RESET_B; electrical 11 of 19, 3 slew pins over
  at every corner, all on the bypass_clk port net (2.473 ns at ss at
  clkbuf_0_bypass_clk/A and its diode), and bypass_clk 330.4 fF over
  198.7 fF, which the ECO's input buffers take (run r17: 347 slew pins
  at ss); antenna 92 nets (run r17: 951).
- The first session's result (``stage=eco/eco_pass1``, slack and
  electrical; -j 4): slack 42 of 42, setup +0.095 ns and hold +0.086 ns;
  electrical passes every item, with no pin over slew or capacitance at
  ss, tt or ff, and fails only because the listed row for slew at ss
  (pqr:electrical:slew/*) now has nothing under it.

So the first session's result is clean on the slack and electrical
items by sign-off's own extraction, while the round read -1.26 ns and 95
pins over from the project's extraction (flow/backend/extract.tcl, ss and
ff) of the same database. That script's extraction of the routed
database agreed with sign-off (+0.09 ns both), so the disagreement is in
the round's reading of the first session's result; its cause is not yet
found. The round repaired what sign-off does not see, and its reroute of
4,148 nets is what stopped.

Layout
------

doc/images/pqr_r19_routed_units.png is the routed database before the
ECO drawn by unit (scripts/layout_boxes.tcl and scripts/layout_picture.py):
the same floorplan as run r17, as the run rebuilt it from committed files.

What the run settles and what it leaves
---------------------------------------

- A clean checkout rebuilds the routed database from committed files in
  2 h 36 min (synthesis to the end of the detailed route), with the same
  global-route figures as run r18.
- The ECO's first session ends on a clean checkout in 41 min with 252
  diodes, against run r17's 1 h 17 min and 7,337 + 2,144 + 952 diodes.
- Sign-off finds the first session's result clean on slack (42 of 42)
  and electrical (no pin over slew or capacitance at any corner), which
  no earlier ECO database reached; the antenna, routing, DRC, LVS and
  other items were not run on it, since it has no fill or GDS.
- The repair rounds have not yet run to their end on any database: run
  r18's rounds stopped on a broken bypass_clk wire, and run r19's first
  round stopped with DRT-0206. Until they do, there is no final database
  on the current back end, no whole sign-off run on it and no release.
