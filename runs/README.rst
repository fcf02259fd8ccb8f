Runs
====

Every run that decided something has a record beside this table. Slack is at
the slow corner (1.08 V, 125 C, maximum RC) with 5% OCV, 0.3 ns setup and
0.05 ns hold uncertainty and the scan flops in. Hold before the clock tree is
with ideal clocks and is not judged there. Rows of the final stage give sign-off's
figures, and their records give hold at the fast corner too. Flow rows of the top
read nominal RC; sign-off rows read maximum RC at the slow corner. Hold in a final row
is the worst over every mode and corner. ``(r)`` marks the clean run of ``make signoff``
of release 1.0; ``(c)`` the clean run at commit 50aa926; ``(s)`` the working-tree build of
the macro clock drivers and spare cells (commit 3143bfa for the top, 8b67988 for the slice);
``(d)`` the clean run at commit 2fa4e2d; ``(f)`` the clean run at commit
af8b426; ``(g)`` the clean run of release 1.1 at commit 06195bc; ``(i)`` the clean run of
``make signoff`` at commit 8d19718 followed by release 1.2's change at 87f7499; ``(x)`` the working-tree trials of the change on run ``g``'s databases; ``(y)``
the working-tree trial of release 1.3's change (commits 2747312 and ec63558) on run ``i``'s
databases, which routed the tapped nets in full; ``(z)`` the working-tree trial of the branch
method (commit 9e9de5d) on the same databases; ``(j)`` the clean run of ``make signoff`` with
release 1.3 (commit 9e9de5d); ``(k)`` release 1.3 rebuilt from its commit by ``make
release-rebuild RELEASE=1.3``; ``(l)`` the clean run of ``make signoff`` of the release 2.0
base (commit a1d78b2); ``(n)`` the working-tree trial of the mended control logic with the
1.0 ns board edge and the new ECO (commit e53fa01 and 88e96ed); ``(m)`` the clean run of
``make signoff`` with the five function mends (commit d9193c4); ``(o)`` run ``m``'s routed top
with the ECO of commit 8eafea4, its sealing, sign-off and own checks; ``(q)`` the run of the
area-mapped top (commit 08069fb, global routing from e60c016), stopped after its ECO;
``(aa)`` the clean run of the top from synthesis at commit 48f2e04 with the ECO of e586d79;
``(ab)`` run ``aa``'s routed top with the ECO of commit 1c6ce83, its sealing, sign-off and own
checks; ``(ac)`` the run of the top from synthesis with the search-restart mend (commit
e9777fe), placed at 977205e and built from its clock tree on at 8038df4 with the ECO of
67a4866, its sealing, sign-off and own checks; ``(ad)`` to ``(ah)``
the placement trials of that RTL for the placed utilization, and ``(ai)`` the setup fix
stage of commit 11089db on run ``ac``'s ECO database, judged by ``signoff run --only slack``
(run record Run ac); ``(aj)`` the setup fix stage as a step of ``make signoff`` (commit
d8afac1) on run ``ac``'s ECO database, with its sealing, sign-off and own checks; ``(ak)`` the trial of the shared clock-leaf copies (commit 5ac6b2d) from run
``ac``'s routed top through its own ECO, fix stage, sign-off and own checks, and ``(al)`` the
trial of the fix stage in two rounds (commit 043e687) on run ``ak``'s ECO, stopped after its
flat checks (run record Run aj); ``(am)`` run ``ak``'s ECO with the fix stage that sizes on
the extraction (commit 5ef0670), its sealing, sign-off and own checks (run record Run am);
``(an)`` ``make signoff`` in a fresh clone with the pad straps and rings of commits 0f681a5
and 500c078 (run record Run an); ``(ao)`` run ``an``'s ECO database with the setup fix stage of
commit 9528d0f, which judges slew again after its reroutes, its sealing, sign-off and own
checks, which the README quotes (run record Run ao); ``(t)`` the
working-tree trial of commit 5a3bf2d on run ``d``'s placement; ``(e)`` the clean run at commit
60456d8; ``(u)`` the working-tree trial of the slice input buffers (commit af8b426) on run
``d``'s synthesis; ``(v)`` the trial of the ECO's antenna margin on run ``f``'s routed top; ``(b)`` the clean run at commit 3bddd94 and ``(w)`` the sign-off of the same
databases in the working tree, whose rows runs/signoff.csv holds; ``(a)`` the clean run at commit
22419d7; ``(h)`` the final run of the second closure pass and ``(f)`` in rows before run ``d``
that of the first. The trial rows' final figures come
from ``signoff run --only electrical,slack,clocks`` (trial ``v``: ``--only slack,exceptions,placement,routing,power,size``).

=================================  ==========  ========  ========  =========  ========  ========  ===============  ==================================
run                                stage       WNS (ns)  TNS (ns)  hold (ns)  overflow  DRC       area (um2)       record
=================================  ==========  ========  ========  =========  ========  ========  ===============  ==================================
first synthesis, N_LANES 56        synthesis   n/a       n/a       n/a        n/a       n/a       709,000 cells    2026-12-24_first_synthesis.rst
first synthesis, N_LANES 48        synthesis   n/a       n/a       n/a        n/a       n/a       665,000 cells    2026-12-24_first_synthesis.rst
search_slice, 900 x 720 um         global      +0.004    0         n/a        0         n/a       die 648,000      2026-12-24_placement.rst
                                   route
search_slice, 860 x 696 um         placement   +0.875    0         -0.54      n/a       n/a       cells 226,247    2026-12-24_placement.rst
search_slice, 860 x 696 um         global      +0.43     0         +0.08      0         n/a       cells 226,247    2026-12-24_placement.rst
                                   route
search_slice, platform RC          final       +1.366    0         -0.046     n/a       0         cells 248,440    2026-12-24_slice_route_signoff.rst
search_slice, RC scaled 0.64       global      +1.57     0         +0.23      0         n/a       cells 249,142    2026-12-24_slice_route_signoff.rst
                                   route
search_slice, RC scaled 0.64       final       +1.398    0         +0.235     n/a       0         cells 249,143    2026-12-24_slice_route_signoff.rst
peafowl_chip, 2,694 um die         placement   +0.059    0         -0.34      n/a       n/a       flat util 55.5%  2026-12-24_placement.rst
peafowl_chip, 2,694 um die         clock tree  -0.54     n/a       +0.05      n/a       n/a       n/a              2026-12-24_placement.rst
peafowl_chip, trunk and taps       clock tree  -0.07     -0.28     +0.04      n/a       n/a       cells 443,791    2026-12-24_chip_route.rst
peafowl_chip, trunk and taps       global      -0.40     -0.96     +0.05      0         n/a       cells 448,957    2026-12-24_chip_route.rst
                                   route
peafowl_chip, trunk and taps       routed      -1.10     -9.31     -0.14      n/a       0         cells 449,153    2026-12-24_chip_route.rst
                                   (flow)
peafowl_chip, timing ECO           routed      -0.65     -1.32     +0.045     n/a       0         cells 449,518    2026-12-24_chip_route.rst
                                   (flow)
peafowl_chip, base, sign-off       final       -1.726    n/a       -0.094     n/a       open      cells 449,150    2026-12-24_chip_signoff.rst
peafowl_chip, fp2 (trial)          routed      +1.077    n/a       +0.096     0         0         n/a              2026-12-24_chip_closure.rst
                                   (flow)
peafowl_chip, r1 with ECO          final       +0.109    n/a       +0.018     n/a       n/a       n/a              2026-12-24_chip_closure.rst
search_slice, Metal5 grid, filled  final       +1.337    0         +0.076     n/a       0         cells 249,140    2026-12-24_slice_grid.rst
peafowl_chip, r3 with ECO          final       -0.042    n/a       n/a        n/a       n/a       n/a              2026-12-24_chip_closure.rst
peafowl_chip, s1 (clean rebuild)   placement   +1.683    n/a       -0.421     n/a       n/a       n/a              2026-12-24_chip_closure.rst
peafowl_chip, s1                   clock tree  +1.112    n/a       -0.249     n/a       n/a       n/a              2026-12-24_chip_closure.rst
peafowl_chip, s1                   global      +1.597    n/a       +0.100     0         n/a       n/a              2026-12-24_chip_closure.rst
                                   route
peafowl_chip, s1                   routed      +0.679    0         +0.107     n/a       0         n/a              2026-12-24_chip_closure.rst
                                   (flow)
peafowl_chip, s1 with ECO          final       +1.491    n/a       -0.092     n/a       1,059     cells 453,810    2026-12-24_chip_closure.rst
peafowl_chip, gap                  placement   +0.975    n/a       -0.411     n/a       n/a       n/a              2026-12-24_chip_closure.rst
peafowl_chip, gap                  clock tree  +0.808    n/a       -0.526     n/a       n/a       n/a              2026-12-24_chip_closure.rst
peafowl_chip, gap                  global      +1.487    n/a       +0.096     0         n/a       n/a              2026-12-24_chip_closure.rst
                                   route
peafowl_chip, gap                  routed      +0.659    0         +0.071     n/a       0         n/a              2026-12-24_chip_closure.rst
                                   (flow)
peafowl_chip, gap, eco4 (f)        final       +0.350    0         +0.056     n/a       2 (eco3)  cells 457,290    2026-12-24_chip_closure.rst
peafowl_chip, g (stripes, leaves)  placement   +0.975    n/a       -0.411     n/a       n/a       n/a              2026-12-24_chip_straps_slew.rst
peafowl_chip, g                    clock tree  +0.808    n/a       -0.526     n/a       n/a       n/a              2026-12-24_chip_straps_slew.rst
peafowl_chip, g                    global      +1.505    n/a       +0.100     0         n/a       n/a              2026-12-24_chip_straps_slew.rst
                                   route
peafowl_chip, g                    routed      +0.777    0         +0.070     n/a       0         n/a              2026-12-24_chip_straps_slew.rst
                                   (flow)
peafowl_chip, g, eco2 (trial)      final       +0.302    n/a       +0.043     n/a       n/a       n/a              2026-12-24_chip_straps_slew.rst
peafowl_chip, g, eco6 (trial)      final       +0.310    n/a       -0.084     n/a       n/a       n/a              2026-12-24_chip_straps_slew.rst
peafowl_chip, g, eco7 (h)          final       +0.310    0         +0.052     n/a       0         cells 459,736    2026-12-24_chip_straps_slew.rst
peafowl_chip, g, eco8 (trial)      final       +0.298    n/a       +0.050     n/a       n/a       n/a              2026-12-25_eco_capacitance_views.rst
search_slice, clean run (r)        final       +1.337    0         +0.076     n/a       0         cells 249,143    2026-12-25_release_run.rst
peafowl_chip, clean run (r)        routed      +0.777    0         +0.070     n/a       0         n/a              2026-12-25_release_run.rst
                                   (flow)
peafowl_chip, clean run (r)        final       +0.298    0         +0.050     n/a       0         cells 459,903    2026-12-25_release_run.rst
search_slice, area map (probe)     placement   +0.592    0         -0.55      n/a       n/a       cells 222,736    2026-12-25_cell_count.rst
peafowl_chip, area map (probe)     placement   +0.693    0         -0.384     n/a       n/a       cells 397,718    2026-12-25_cell_count.rst
peafowl_chip, area map (probe)     global      +0.668    0         +0.046     n/a       n/a       n/a              2026-12-25_cell_count.rst
                                   route
peafowl_chip, area map (probe)     routed      +0.607    0         -0.002     n/a       n/a       cells 437,929    2026-12-25_cell_count.rst
                                   (flow)
search_slice, clean run (a)        final       +0.367    0         +0.054     n/a       0         cells 247,495    2026-12-25_cell_count.rst
peafowl_chip, clean run (a)        final       +0.785    n/a       +0.052     n/a       n/a       n/a              2026-12-25_cell_count.rst
search_slice, slew margin (w)      final       +0.431    0         +0.054     n/a       0         cells 247,433    2026-12-25_cell_count.rst
peafowl_chip, 3bddd94 (w)          routed      +1.232    0         +0.043     n/a       0         n/a              2026-12-25_clean_run_b.rst
                                   (flow)
peafowl_chip, 3bddd94 (w)          final       +0.861    0         +0.071     n/a       0         cells 456,256    2026-12-25_clean_run_b.rst
search_slice, clean run (b)        final       +0.431    0         +0.054     n/a       0         cells 247,433    2026-12-25_clean_run_b.rst
peafowl_chip, clean run (b)        final       +0.861    0         +0.071     n/a       0         cells 456,256    2026-12-25_clean_run_b.rst
peafowl_chip, SRAM diodes (trial)  final       +0.863    n/a       +0.073     n/a       n/a       n/a              2026-12-25_strict_antenna.rst
search_slice, clean run (c)        final       +0.431    0         +0.054     n/a       0         cells 247,433    2026-12-25_clean_run_c.rst
peafowl_chip, clean run (c)        final       +0.863    0         +0.073     n/a       0         cells 456,561    2026-12-25_clean_run_c.rst
search_slice, spares (s)           final       +0.309    0         +0.069     n/a       0         cells 250,581    2026-12-25_spare_cells.rst
peafowl_chip, macro clocks (s)     clock tree  +0.85     0         +0.05      n/a       n/a       n/a              2026-12-25_macro_clock_drivers.rst
peafowl_chip, macro clocks (s)     global      +1.64     0         n/a        0         n/a       n/a              2026-12-25_macro_clock_drivers.rst
                                   route
peafowl_chip, macro clocks (s)     routed      +1.02     0         n/a        n/a       0         n/a              2026-12-25_macro_clock_drivers.rst
                                   (flow)
peafowl_chip, macro clocks (s)     final       +0.742    n/a       +0.054     n/a       n/a       cells 464,071    2026-12-25_macro_clock_drivers.rst
search_slice, clean run (d)        final       +0.309    0         +0.069     n/a       0         cells 250,581    2026-12-25_clean_run_d.rst
peafowl_chip, clean run (d)        final       +1.151    0         +0.054     n/a       0         cells 471,849    2026-12-25_clean_run_d.rst
peafowl_chip, halfway buffers (t)  final       +1.241    n/a       +0.046     n/a       n/a       n/a              2026-12-25_macro_clock_drivers.rst
search_slice, clean run (e)        final       +0.309    0         +0.069     n/a       0         cells 250,581    2026-12-26_clean_run_e.rst
peafowl_chip, clean run (e)        final       +1.241    0         +0.046     n/a       0         cells 471,936    2026-12-26_clean_run_e.rst
peafowl_chip, input buffers (u)    final       +1.103    n/a       +0.073     n/a       n/a       n/a              2026-12-26_slice_input_buffers.rst
search_slice, clean run (f)        final       +0.309    0         +0.069     n/a       0         cells 250,581    2026-12-26_clean_run_f.rst
peafowl_chip, clean run (f)        final       +1.103    0         +0.073     n/a       0         cells 472,326    2026-12-26_clean_run_f.rst
peafowl_chip, antenna margin (v)   final       +1.098    n/a       +0.073     n/a       n/a       cells 472,343    2026-12-26_antenna_margin.rst
search_slice, clean run (g)        final       +0.309    0         +0.069     n/a       0         cells 250,581    2026-12-26_clean_run_g.rst
peafowl_chip, clean run (g)        final       +1.098    0         +0.073     n/a       0         cells 472,343    2026-12-26_clean_run_g.rst
search_slice, clean run (i)        final       +0.309    0         +0.069     n/a       0         cells 250,581    2026-12-26_clean_run_i.rst
peafowl_chip, clean run (i)        final       +1.098    0         +0.073     n/a       0         cells 472,343    2026-12-26_clean_run_i.rst
peafowl_chip_eco1, run (i)         final       +1.098    0         +0.073     n/a       0         cells 472,343    2026-12-26_release_1_2_change.rst
peafowl_chip_eco2, trial (y)       final       +1.098    0         +0.073     n/a       0         cells 472,343    2026-12-26_release_1_3_change.rst
peafowl_chip_eco2, trial (z)       final       +1.098    0         +0.073     n/a       0         cells 472,343    2026-12-26_release_1_3_change.rst
search_slice, clean run (j)        final       +0.309    0         +0.069     n/a       0         cells 250,581    2026-12-27_clean_run_j.rst
peafowl_chip, clean run (j)        final       +1.098    0         +0.073     n/a       0         cells 472,343    2026-12-27_clean_run_j.rst
peafowl_chip_eco1, clean run (j)   final       +1.098    0         +0.073     n/a       0         cells 472,343    2026-12-27_clean_run_j.rst
peafowl_chip_eco2, clean run (j)   final       +1.098    0         +0.073     n/a       0         cells 472,343    2026-12-27_clean_run_j.rst
search_slice, clean run (l)        final       +0.309    0         +0.069     n/a       0         cells 250,581    2026-12-27_clean_run_l.rst
peafowl_chip, clean run (l)        final       +0.906    0         +0.055     n/a       0         cells 465,727    2026-12-27_clean_run_l.rst
search_slice, rebuild (k)          final       +0.309    0         +0.069     n/a       0         cells 250,581    2026-12-27_release_1_3_rebuild.rst
peafowl_chip_eco1, rebuild (k)     final       +1.098    0         +0.073     n/a       0         cells 472,343    2026-12-27_release_1_3_rebuild.rst
peafowl_chip_eco2, rebuild (k)     final       +1.098    0         +0.073     n/a       0         cells 472,343    2026-12-27_release_1_3_rebuild.rst
peafowl_chip, trial (n)            routed      +0.86     0         n/a        n/a       n/a       n/a              2026-12-27_trial_n.rst
                                   (flow)
search_slice, clean run (m)        final       +0.309    0         +0.069     n/a       0         cells 250,581    2026-12-27_clean_run_m.rst
peafowl_chip, clean run (m)        final       +0.109    0         +0.053     n/a       0         cells 577,700    2026-12-27_clean_run_m.rst
peafowl_chip, ECO run (o)          final       +0.339    0         +0.050     n/a       0         cells 577,970    2026-12-28_eco_run_o.rst
peafowl_chip, run (q)              placement   -0.961    -6.4      n/a        n/a       n/a       n/a              2026-12-28_run_q.rst
peafowl_chip, run (q)              global      n/a       n/a       n/a        43        n/a       n/a              2026-12-28_run_q.rst
                                   route
peafowl_chip, run (q)              routed      -0.86     -6.14     n/a        0         n/a       n/a              2026-12-28_run_q.rst
                                   (ECO)
peafowl_chip, clean run (aa)       final       +0.168    0         -0.098     n/a       0         cells 576,304    2026-12-28_clean_run_aa.rst
peafowl_chip, ECO run (ab)         final       +0.233    0         +0.045     n/a       0         cells 575,074    2026-12-28_clean_run_aa.rst
peafowl_chip, trial (ad)           placement   +0.009    0         n/a        n/a       n/a       cells 514,694    2026-12-28_run_ac.rst
peafowl_chip, trial (ae)           placement   +0.002    0         n/a        n/a       n/a       cells 528,961    2026-12-28_run_ac.rst
peafowl_chip, trial (af)           placement   +0.009    0         n/a        n/a       n/a       cells 508,649    2026-12-28_run_ac.rst
peafowl_chip, trial (ag)           placement   +0.004    0         n/a        n/a       n/a       cells 511,957    2026-12-28_run_ac.rst
peafowl_chip, trial (ah)           placement   -0.573    -3.2      n/a        n/a       n/a       cells 495,099    2026-12-28_run_ac.rst
peafowl_chip, run (ac)             global      n/a       n/a       n/a        0         n/a       n/a              2026-12-28_run_ac.rst
                                   route
peafowl_chip, run (ac)             routed      -0.19     -0.66     n/a        0         0         n/a              2026-12-28_run_ac.rst
                                   (flow)
peafowl_chip, run (ac)             final       -0.062    -0.062    +0.055     n/a       0         cells 566,975    2026-12-28_run_ac.rst
peafowl_chip, trial (ai)           final       +0.029    0         +0.055     n/a       n/a       n/a              2026-12-28_run_ac.rst
                                   (slack)
peafowl_chip, run (aj)             final       +0.029    0         +0.055     n/a       0         cells 566,982    2026-12-28_run_aj.rst
peafowl_chip, trial (ak)           final       -0.016    -0.016    +0.055     n/a       0         cells 566,931    2026-12-28_run_aj.rst
peafowl_chip, trial (al)           final       -0.064    -0.064    n/a        n/a       n/a       n/a              2026-12-28_run_aj.rst
                                   (flat)
peafowl_chip, run (am)             final       +0.021    0         +0.055     n/a       0         cells 566,956    2026-12-29_run_am.rst
peafowl_chip, run (an)             final       +0.195    0         +0.054     n/a       0         cells 566,804    2026-12-29_run_an.rst
peafowl_chip, run (ao)             final       +0.196    0         +0.053     n/a       0         cells 566,926    2026-12-30_run_ao.rst
=================================  ==========  ========  ========  =========  ========  ========  ===============  ==================================
