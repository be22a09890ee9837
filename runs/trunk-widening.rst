Trunk wire at double width
==========================

These runs took up the trunk report of release 1.2 (run slew-repair, 96.94% of the trunk wire outside pin access at double width and spacing, 3.98 mm narrow). Each started from run slew-repair's tree stage (its ``cts.odb``, which the project's build of commit ``f598558`` repeats exactly) and ran the route stage at 8 threads, or at 3 or 4 where noted, in a scratch worktree. The route stage repeats exactly at 3 and 8 threads, and the ECO stage of commit ``f320a74`` gave the same final DEF at 4 threads (run widen-4t) as the project's build of that commit at 8. Narrow wire is trunk wire outside pin access (5 um from a pin of its net) that is not on met4 or met5 with the rule, as the trunk report counts it.

Where the narrow wire lies
--------------------------

On run slew-repair's routed design before the ECO stage, the trunk report reads 97.52%, and the 3.11 mm of narrow wire split into 1.29 mm of met4 and 0.95 mm of met5 that the router wrote as taper, and 0.64 mm of met3, 0.19 mm of met1 and 0.04 mm of met2. The router warned that 1,870 um of wire of 93 nets "could not keep their non-default rule away from pins" and that 43 trunk nets left the clock layers. The rule then had double width and spacing on every layer, li1 to met3 included, so the way down to each cell pin had to keep double spacing among the dense cell wiring as well.

The trunk taper far from pins has two further causes, both seen on the met5 runs of the channel above the corrector's gain memory 4 and in the scorer lanes:

- Between two met5 straps 27.2 um apart there is room for three wide trunk wires, on every second met5 track from 4.8 um inside the gap. The router often holds two of them, 6.8 um apart in the middle of the gap, and then draws a third net narrow on the track beside one of them, or drops it to met3.
- Nets that the ECO stage routes again (the slew repair's relays and twins) are routed after every other trunk net and find the wide tracks taken. On run lower-rule the ECO stage raised the narrow wire from 2.37 to 3.77 mm, 0.78 mm of it on five nets of relays and twins.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change from run slew-repair
     - Trunk report, route stage
     - Trunk report, final
     - Note
   * - slew-repair (release 1.2)
     - none
     - 97.52%
     - 96.94%
     - 2.24 mm of met4/met5 taper at the route stage
   * - lower-rule
     - rule with the layers' own width and spacing on li1 to met3, set by the route stage
     - 98.10%
     - 97.09%
     - 0.99 mm of met4/met5 taper at the route stage, met3 0.94 mm
   * - lower-rule-first
     - lower-rule, trunk nets routed first
     - 98.10%
     - not run
     - the same route as lower-rule
   * - lower-rule-untimed
     - lower-rule, detailed route without timing
     - 98.02%
     - not run
     -
   * - met3-double
     - lower-rule on li1 to met2 only
     - 97.61%
     - not run
     -
   * - met4-adjust
     - lower-rule, met4 capacity adjustment 0.3
     - 98.14%
     - not run
     - global route WNS -0.123 against -0.073 ns
   * - met34-adjust
     - lower-rule, met3 and met4 adjustments 0.3
     - 96.92%
     - not run
     -
   * - met5-adjust
     - lower-rule, met5 adjustment 0.5 or 0.6
     - 98.10%
     - not run
     - the global router ignores an adjustment above the highest signal layer
   * - rule-in-global
     - lower-rule, rule kept in global routing
     - 96.56%
     - not run
     - 84 trunk nets left the clock layers
   * - met5-wide-pitch
     - lower-rule, met5 straps at twice the pitch, from the power grid on
     - 96.30%
     - not run
     - 2.10 mm of met5 taper
   * - reroute-narrow
     - lower-rule's final design, the 175 nets with narrow wire ripped up and routed again
     - not run
     - 97.32%
     - met3 grew to 1.62 mm
   * - tree-rule
     - the lower layers' own rule given by the tree stage instead
     - not read
     - 97.02%
     - tree stage repair changed, slow-corner clock targets missed
   * - widen-4t
     - lower-rule with the trunk widening of commit ``f320a74`` in the ECO stage, at 4 threads
     - 98.10%
     - 97.55%
     - clock targets met, same final DEF as the project's build of commit ``f320a74``
   * - trunk-widen
     - the flow of commit ``144fbdb``, 8 threads
     - 98.10%
     - 97.77%
     - the layout of release 1.3
   * - route-widen
     - trunk-widen with the widening run on the routed design before the ECO stage as well
     - 98.10% before widening
     - 97.52%
     - clock targets met (slow 0.390, 0.542 and 4.405 ns), flow setup -0.064 ns
   * - trunk-tracks
     - trunk-widen with every other met5 track taken out before global routing, leaving the three tracks of each strap gap that fit a wide wire
     - 97.76%
     - not run
     - the router kept its wide wire on the two middle positions, now off the tracks, and wrote 2,517 um of rule wire as taper against 1,763 um; global route WNS -0.161 against -0.073 ns, and the ECO stage was stopped during its first repair round at -0.345 ns
   * - off-track
     - trunk-widen with the router allowed to draw wires between tracks
     - 97.21%
     - not run
     - 3,436 um of rule wire written as taper, 1.39 mm of met4 taper outside pin access
   * - part-widen-first
     - the flow of commit ``dbc76a7`` (widening of free stretches), from trunk-widen's routed design
     - 98.10%
     - 98.05%
     - clock targets met (slow 0.372, 0.559 and 4.411 ns), flow setup -0.040 ns
   * - part-widen
     - the flow of commit ``811599c`` (vias out of the own-net gap test), built by ``make signoff``
     - 98.10%
     - 98.02%
     - the layout of release 1.4, the same final DEF as the widening of release 1.3's final design by the same code

Run lower-rule gives the trunk rule the lower layers' own width and spacing in the route stage, and the tree stage keeps the rule on every layer. Run tree-rule gave the lower layers' own rule in the tree stage instead. That changed the tree stage's repair (36 buffers added against 2,690 added and 1,151 removed), the router wrote 3.6 mm of trunk wire as taper, and the slow-corner clock targets missed (worst tree pin slew 0.412 ns, skew 0.609 ns, insertion 4.519 ns), so the change stands in the route stage. Capacity adjustments, routing the trunks first, and more room on met5 (run met5-wide-pitch, whose placement also moved) did not reduce the taper. Routing the narrow nets again at the end moved it to met3. Widening the routed design before the ECO stage as well (run route-widen) left the slew repair's new nets less room, and the final figure fell to 97.52%.

Trunk widening
--------------

The ECO stage now ends with ``flow/trunk_widen.tcl``. It takes each tapered path of a trunk net that holds met4 or met5 wire outside pin access and gives it the net's rule back where its wide boxes keep the rule's spacing to every shape of another net on the same layer (wires, vias counted with their whole box, supply wires, memory pins and obstructions, block pins) and the layer's own spacing to the shapes of its own net that they do not touch, longest path first. The routed design must pass the design rule check before the step, and after it the step takes back the widened paths that a violation touches and checks again, up to three times, before it stops the stage with an error. An audit then counts the boxes of wide trunk wire that lie inside their rule's spacing to another net, and the count must not grow. On run trunk-widen's ECO database::

    trunk widen: design rule check before: 0 violations
    trunk widen: 67 boxes of wide trunk wire lie inside their rule's spacing to other nets before widening
    trunk widen: 315 tapered paths on 86 trunk nets reach outside pin access; 0 more span layers and 0 more lie on nets with junctions or extensions, which are left as they are
    trunk widen: 158 paths widened on 63 nets, 157 refused for want of spacing
    trunk widen: design rule check 1: 0 violations
    trunk widen: 67 boxes of wide trunk wire lie inside their rule's spacing to other nets after widening
    trunk widen: 158 paths of 881.8 um keep the wide rule

The met4/met5 taper outside pin access fell from 2.03 to 1.15 mm. Of the 157 paths refused, the first box that failed was blocked by another trunk net on 65, by a signal wire on 52 (on met4) and by the path's own net on 40 (a scratch copy of the step that named each blocker). The 67 boxes inside their rule's spacing are the router's own wide wire, with vias counted at their whole box, and the router's rule check reports 16 places where metal lies inside a rule's spacing.

The first version of the step (commit ``f320a74``) checked spacing to other nets only and took back every widened path of a net that a violation touched. On the same database it widened 181 paths, the design rule check found 10 violations, each between a widened met5 wire and a wire of its own net on the next track, and taking back 9 whole nets left 97.55%. A review of that commit also found that a violation left by routing would have been blamed on the widening, that the check's result was read from a marker list that could be missing, that wire records with junctions or extensions would have been written back wrongly (none occur in this design), that nothing checked the wide wire after a later repair round, and that the inversion check left out antenna loads by name alone. Commit ``144fbdb`` mends each of these. Commit ``394aac7`` shares the widening's via lookup between routed and supply shapes, and its ECO stage, run from run trunk-widen's routed design in a scratch worktree, gave the same final DEF.

Checks of the step, each in a scratch session on run lower-rule's ECO database unless another is named:

- Written again without any change, every wire gave the same trunk report (97.09%) and no violation.
- With the own spacing check made to pass every path, all 315 paths were widened and the design rule check found 51 violations. With ``TRUNK_WIDEN_ROUNDS`` at 0 the step stopped the stage with exit status 1. With 3 rounds it took back 65 paths on 28 nets and the rule check passed, but the audit then counted 173 boxes against 67 and the step stopped with exit status 1.
- On run met5-wide-pitch's routed design, which the router left with violations, the step stopped before widening.
- With a rule check report whose violation box could not be read, the step stopped with exit status 1.
- The inversion check found no inverted sink on the ECO database of commit ``f320a74`` and 35 once a clock inverter was put ahead of one leaf buffer.

Tracks and stretches
--------------------

Run trunk-tracks tested the first cause above. The route stage kept only every other met5 track, on the side whose tracks fit a wide wire between the straps (239 such tracks against 160 on the other side), so that both routers would count three wide tracks a gap. The router did not follow the tracks with its wide wire: 1,304 of its met5 runs still lay at 8.94 and 15.74 um inside the gap, which were now between tracks, and it wrote more of the rule's wire as taper. The global router, with half the met5 tracks, moved signal wire as well (met1 -127 mm, met3 +118 mm, met4 +87 mm), and timing was worse from global routing on. Run off-track let the router draw wires between tracks, and the taper grew again. Neither was kept.

The met3 jogs were then measured against a lift to met5 in the ECO stage (a met5 run at the rule between the two met4 ends of the jog, with met4-met5 vias). Of the 158 jogs (1.14 mm), a scratch check found room for 5 (19 um). The met5 run was blocked by other trunk nets' met5 wire on 622 um, by supply straps on 88 um and by the own net on 9 um, and 382 um of jogs touch other met3 wire of their net or do not end on two met3-met4 vias. The lift was not built.

A scratch copy of the widening that named each blocker showed where the refused met4/met5 taper lies on run trunk-widen. Many refused paths were blocked along part of their length only, often by the line end of another trunk net on the same track: leaving the own net aside, 80 of them had stretches free of other nets' shapes (580 of 1,149 um). Others were refused by their own net where the router turned the net from one met5 track to the next, although the turn's own wire filled the gap (``clock_sub_u_corrector_3_clock`` at x = 1,200 um, y = 1,050 um). Commits ``dbc76a7`` and ``811599c`` change the widening in two ways:

- A straight tapered path that cannot be widened whole is widened on each stretch, at least the rule's width long, whose box keeps the rule's spacing to the shapes of other nets (measured as a rectangle around the box) and passes the same own-net check. The path is written again as narrow and wide pieces in line.
- A gap below the layer's spacing to a wire of its own net passes where the two face each other along a common stretch and one other wire of the net covers the whole gap. Vias take no part in this test, because a via's box is larger than its metal on either layer (``M4M5_PR``: 1.42 um against a met4 pad of 1.18 um). The first version (commit ``dbc76a7``, run part-widen-first) let a via's box count as metal there, and a review of it found the fault (design review rows 57 and 58).

On trunk-widen's routed design the ECO stage of commit ``811599c`` then reads::

    trunk widen: 315 tapered paths on 86 trunk nets reach outside pin access; 0 more span layers and 0 more lie on nets with junctions or extensions, which are left as they are
    trunk widen: 169 paths widened whole and 43 in part, on 70 nets; 109 refused for want of spacing
    trunk widen: design rule check 1: 0 violations
    trunk widen: 67 boxes of wide trunk wire lie inside their rule's spacing to other nets after widening
    trunk widen: 212 paths keep the wide rule on 1205.8 um

The refused count in that line is 6 too high, since the six paths that the second pass widened over their whole length are counted twice there. The next commit prints 103. Run on release 1.3's final design, the step gave the same final DEF as run part-widen, and so did commit ``dbc76a7`` with run part-widen-first. A whole sign-off of commit ``dbc76a7`` in the project build was stopped by hand after its first 18 checks, all of which had passed, once the via fault had been found, so it reached neither DRC nor LVS and left no record. Checks of the change, in scratch sessions on release 1.3's final design:

- With every own-net gap passed as covered, the rule check found 15 violations with commit ``dbc76a7`` and the step took back 23 paths, and 1 violation with commit ``811599c``, where the step took back 2 paths. Both then passed the rule check.
- With each refused path's whole segment taken as free and the stretch check passed, the rule check found 51 violations, the step took back 65 paths, and the audit (173 boxes against 67) stopped the stage with exit status 1, with both commits.
- The pieces of a segment were written out for both directions on both axes and came out in order, without gaps or overlaps.
- A second run of the step on its own result widened nothing and found no violation (review of commit ``dbc76a7``).

What stays narrow after run part-widen is 664 um of met5 and 156 um of met4 taper. The scratch copy that named the blockers found other trunk nets beside or in line with 59 of the met5 paths that remain (544 um, 19 of them with their own net as well) and the own net, with no other trunk net, beside the other 12 (119 um). On met4 the blockers are supply straps, signal wires and the own net. The widening cannot move another net's wire out of the way.

A review of commit ``dbc76a7`` (design review row 58) found that a stretch which fills a gap in its own net can be one that the same step widened and later takes back, and that the own-net check used met4's 0.3 um where the spacing table asks 0.4 um beside metal over 3 um wide. The first fix (commit ``dbd4631``) let only metal drawn before the widening fill a gap, and the ECO stage from run part-widen's routed design then kept the rule on 1,157.2 um of 205 paths (run widen-drawn) in place of 1,205.8 um of 212. The fix kept lets a widened box fill a gap, notes the path that relies on it, and takes both back together after a violation; the same ECO stage then gave run part-widen's final DEF again (run widen-rely, sha256 ``20a39aaf...``). ``make widen-check`` draws these cases by hand.

The slew repair's new nets
--------------------------

A class count of run part-widen's narrow wire, stage by stage in a scratch copy of its ECO stage (run eco-stages, the same final DEF), found where it comes from. The routed design before the ECO stage holds 2.37 mm of narrow trunk wire. After the clock slew repair's two rounds, which add 8 twins and move 6 relays and route the changed nets again, it holds 4.66 mm. The nets whose narrow wire grew added 1.73 mm of met4/met5 taper, 0.76 mm of met3 and 0.36 mm of met1. The repair's new and moved nets carry 0.67 mm of the final narrow wire (0.14 mm on the relay net of free tap 1 alone), and the router moved 170 other trunk nets to make way for them, many of which came back tapered. The timing repair rounds bring it to 3.77 mm and the widening to 2.56 mm. Six changes to that order were tried, each from run part-widen's tree stage or routed design in a scratch worktree, with the clock target script and the trunk report on the result:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Trunk report
     - Clock targets, slow corner
   * - eco-held
     - ECO stage: every trunk net that the slew repair does not change is held while its changed nets are routed (7 threads)
     - 97.80%: met4/met5 taper 0.36 mm, but the new nets went down to met1 and met2 (1.41 mm), 0.70 mm on the splitter's relay net alone
     - met (0.363, 0.554, 4.416 ns)
   * - eco-held-again
     - as eco-held, then the changed nets with over 20 um below met4 routed again with nothing held
     - 97.23%
     - met (0.362, 0.544, 4.434 ns)
   * - eco-reroute-all
     - ECO stage: after each slew repair round every wire taken off and the design routed globally and in detail anew (7 threads)
     - 97.73%
     - missed (0.458, 0.710, 4.624 ns), the worst slew at a load that antenna repair put on a clock net
   * - first-route-repair
     - route stage: the slew repair made on a first detailed route, then every wire taken off and the design routed again with the changed nets (incremental global route of those nets, antenna repair, detailed route)
     - 97.39%; the ECO stage still added four twins
     - met (0.374, 0.531, 4.420 ns)

   * - widen-early
     - ECO stage: the widening run once more right after the slew repair, before the timing repair rounds
     - 97.62%: the first widening kept the rule on 1,388.9 um, but the repair rounds routed much of it again, and the last widening gave the rule back on 239.2 um more
     - met (0.366, 0.557, 4.409 ns)
   * - route-fresh
     - as first-route-repair, but the wires taken off and the design saved, and routed again in a session of its own
     - 97.38%: the route stage held 3.51 mm of narrow trunk wire (1.82 mm of met3, against 0.93 mm on part-widen's routed design), and the ECO stage still repaired six nets
     - met (0.372, 0.564, 4.448 ns)

Run first-route-repair showed why a second route in the same session does not pay. Without any repair in between, a second detailed route of the same design wrote 3,123 um of trunk wire as taper after the incremental global route (run route-again; 3,176 um with antenna repair run again before it), and 2,184 um without that global route (run route-again-direct), against 1,763 um on the first route: the router's result depends on what its first run and the global router's incremental session left behind, by more than the repair's new nets gain. In a session of its own, the same second route drew 1,762 um as taper (run route-fresh-plain), as the first did, but with the repair's new nets among the rest the route stage of run route-fresh drew more met3, and the ECO stage's repair found six other nets over the aim on that route. None of these changes was kept: the release's order, with the repair after the final route and the widening after it, gave the best figure. A met4 jog in place of each met3 jog (a wide met4 run across the jog, with room checked as the widening checks it) found room for 45 of the 1,138 um, and a met5 run above the jog, on its own track or on one up to 27 um away with met4 to reach it, for 77 um, both in scratch estimates on run part-widen's final design.

Result
------

.. list-table::
   :header-rows: 1

   * - Narrow wire outside pin access (mm)
     - slew-repair
     - trunk-widen
     - part-widen
   * - met4
     - 1.35
     - 0.25
     - 0.16
   * - met5
     - 1.31
     - 0.90
     - 0.66
   * - met3
     - 0.77
     - 1.14
     - 1.14
   * - met1 and met2
     - 0.54
     - 0.60
     - 0.60
   * - total
     - 3.98
     - 2.89
     - 2.56
   * - trunk report, outside pin access
     - 96.94%
     - 97.77%
     - 98.02%
   * - trunk report, all trunk wire
     - 94.77%
     - 95.88%
     - 96.12%

On run trunk-widen the clock targets hold at the slow corner (worst tree pin slew 0.371 ns with no pin over 0.40 ns, skew 0.558 ns, insertion 4.411 ns) and at the typical one (0.225, 0.264 and 2.286 ns), and the flow's own final setup is -0.038 ns against +0.031 ns on run slew-repair. On run part-widen they read 0.372, 0.559 and 4.411 ns at the slow corner and 0.225, 0.265 and 2.287 ns at the typical one, with the flow's final setup at -0.040 ns. Its whole sign-off run whole8 gave SIGNOFF PASS with setup +0.179 ns and hold +0.144 ns (``runs/whole-signoff.txt``), and its final netlist is that of run trunk-widen. Sign-off's figures for each release are in the release record.

What is left is the met3 wire where trunk nets leave the clock layers for short jogs (1.14 mm), met4 and met5 runs that other wire leaves no room to widen (0.82 mm), and the way down to pins that runs further than 5 um from the pin on met1 to met3. The first two come from the many designed clock nets that cross the same channels, and neither the router's settings nor more met5 room removed them. Run x1, started by mistake from run met5-wide-pitch's placement, stopped at the ECO's inversion check on an antenna load (``antload181/A``) that antenna repair had put on an inverted trunk net. Such a gate with an open output is no sink, and the check has left antenna loads with an open output out since commit ``afcd48f``.
