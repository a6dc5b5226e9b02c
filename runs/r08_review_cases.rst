Second review: closed state, reset assertion, dead band
=========================================================

A second reading of the plan raised five cases (doc/design_review.rst, R13
to R17). We wrote a directed test or check for each, ran it on the design as
it stood (RTL of 91bc6f9), fixed what failed, and took the new RTL through
the flow to detailed placement.

On the old design
-----------------

The model's new unit test reproduces R17: with the old law the limit of the
worked example went ``1, 0, 1, 0, 1, 0, 1, 0`` instead of holding at 1. The
new bench (11 runs) on the old RTL failed every run, first at power-on,
because the old core took samples without an apply. Past that, the runs
showed each case::

    rate           mismatch case rate_hold m_index ... expected 0a0014, seen 02003d
                   (m = 0 where the law holds m = 1)
    closed         s_sample_tready changed at 1243.750 ns, away from a rising
                   edge of its clock (the last at 1237.500 ns)
    resets         s_count_tready low with the core out of reset; frames
                   after the reset mismatched

R15 (the SRAM read through a stall) passed on the old RTL, as the wrapper
already fed the macro its held address. To see that the tests can catch it,
a scratch copy fed the macro the E0 address alone: runs ``rate``,
``stalls`` (both seeds) and ``resets`` failed with about 15,000 mismatches
each, and later ``stall_pattern`` as well.

Fixes
-----

- The core is closed after every reset until an apply requested after the
  reset (STATUS bit 2); it drops previous-line beats and count words
  meanwhile, and takes an apply that was already pending without effect.
- Reset inputs pass through the two-flop synchronizers for assertion too.
- The rate law's lower dead-band side uses the cost of the step below.
- The FIFO head registers reset only their flag bits, and the register
  file's write merge reads the staging registers alone (see below).

With these, ``signoff run --only lock,design,bench,coverage,mutants`` on
88c9734 passed: bench 16 of 16 (11 runs, 21.9 s of simulation), lines
99.7% and branches 98.7%, mutants 27 of 30 and 20 of 20. The survivors are
the two known ones in the limit-ready guard and a lost reset of
``shadow_ny``: the shadow is always loaded by the opening apply before a
frame can start, so its reset value is never seen. The four-state reset
simulation passes (17,250 samples, none unknown).

Timing of the clear paths
-------------------------

``scripts/check_reset_paths.tcl`` times, with OpenSTA's clear arcs turned
on, every path from a synchronizer through a clear pin to the ports and to
the other domain, at the aged slow corner with placement parasitics and
ideal clocks. The first placement of the new RTL (r08a, the RTL of
2c079fe) gave::

    u_rst_core     outputs              48  setup  -0.007   hold  3.556
    u_rst_core     lite_clk registers  103  setup   0.576   hold  2.886

The worst path ran through five reset buffers (3.78 ns) and the clear of
``m_recon_tdata[6]``'s FIFO head flop. Data behind a low tvalid carries
nothing, so the head registers' data bits lost their reset. The second
placement (r08b, with that change) then gave::

    u_rst_core     outputs               8  setup  -0.943   hold  3.113
    u_rst_core     lite_clk registers  103  setup  -1.163   hold  3.060

Its reset tree was a chain of seven buf_2 and buf_4 cells, 4.8 ns from the
synchronizer to ``m_recon_tvalid``'s clear pin, because the flow never saw
these paths. The lite_clk misses ran from cleared core flops through the
register file's read mux into the write merge's range check. Two fixes
followed: the merge now reads the staging registers alone, and the
detailed-placement hook turns the clear arcs on and runs repair_timing
before the final legalization (24 s on r08b's database, where it brought
``m_recon_tvalid`` to +0.05 ns).

The third placement (r08c, f837e71) first took four probe cells into the
repair, because the flow's detailed-placement step sets no dont-use list;
the power-grid check caught them (PSM-0069 on VDD and VSS). With the list
set in the hook, repair_timing found 418 endpoints late with the clear arcs
in the search, the worst -2.451 ns, and left none, worst +0.026 ns, after
resizing 42 cells, inserting 12 buffers and cloning 2::

    reset paths, func mode, ss 100C aged, placement estimate, ideal clocks
      synchronizer   group                endpoints  late slack (ns)        early slack (ns)
      u_rst_core     outputs                      8  setup            0.492  hold     2.909
      u_rst_core     lite_clk registers          32  setup            4.681  hold     2.925
      u_rst_core     clear pins                 437  recovery         7.505  removal  0.731
      u_rst_lite     outputs                      7  setup            8.844  hold     2.125
      u_rst_lite     clk registers              259  setup            1.960  hold     2.130
      u_rst_lite     clear pins                  87  recovery        22.077  removal  0.374
      u_rst_bypass   outputs                      1  setup            4.258  hold     3.446
      u_rst_bypass   clear pins                   2  recovery        13.960  removal  0.369
    reset paths: PASS

The check fails, as it must, on a copy whose core reset clears straight
from rst_n (446 pins reached besides the first stage, 437 of them clears).
The floorplan, placed and bad-case checks pass, and ``signoff run --early``
passes lock, constrained (19 of 19, with the three reset inputs bounded by
set_max_delay alone), exceptions, sdc and placement.

==========================  ===========  ===========  ===========
Placed database             r08a         r08b         r08c
==========================  ===========  ===========  ===========
Cell area of the netlist    487,525 um2  486,632 um2  485,187 um2
Core clears to the ports    -0.007 ns    -0.943 ns    +0.492 ns
Core clears to lite_clk     +0.576 ns    -1.163 ns    +4.681 ns
Setup, all paths, ideal     n/a          n/a          +0.026 ns
==========================  ===========  ===========  ===========

The new netlist is 1.2% larger than the one frozen at 9442d60 (479,334
um2), so the frozen outline grows to a 2,916.4 x 1,958.4 um die
(5,711,478 um2), the goal in signoff/pqr.toml.

The clear-arc timing at placement has ideal clocks; fast-corner hold
through the clear arcs is not checked, since neither this script nor
sign-off loads that corner with the arcs on.

Not done here: the clock tree, routing and sign-off on this RTL, so the
routed-database rows in signoff/pending still describe run r06's layout.
