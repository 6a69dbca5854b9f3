Runs of wpc
===========

``signoff run signoff/wpc.toml --record`` writes ``runs/signoff.csv``, the main figures of the
last whole sign-off run of each level (run 035 for wpc, whose figures equal run 033's, and run 030 for wpc8), against which later runs are compared.

Slack figures are at ss_100C_1v60 in mode func, with ideal clocks, 5% derates and 10% on the
SRAMs, on the placed design unless the stage says otherwise. TNS is the sum over clk_wr,
clk_rww and clk_cfg. Hold is not judged before the clock tree. Utilization counts standard
cells, taps and macros over the core less the notch. Every figure that involves an SRAM path
rests on its typical-only model and is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - TRACKS
     - Stage reached
     - WNS clk_wr / clk_rww / clk_cfg (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - 001
     - 8
     - synthesis
     -
     -
     -
     -
     -
     - 43,529 logic cells
     - 001-synthesis-count
   * - 002
     - 8
     - detailed placement
     - +2.15 / +2.64 / +4.44
     - 0
     - not judged
     - 0 in the placer's estimate at the end
     - not run
     - die 3446.78 x 2154.24 um
     - 002-first-placement
   * - 003
     - 7
     - detailed placement, global route for timing
     - +2.17 / +2.65 / +4.63, at global route +1.22 / +1.73 / +4.25
     - 0
     - not judged
     - 0
     - not run
     - 38,061 logic cells, die 3225.06 x 2015.52 um, 45.2%
     - 003-placement-seven-tracks
   * - 004
     - 7
     - detailed placement, global route for timing
     - +2.14 / +2.56 / +4.57, at global route +0.59 / +1.87 / +4.26
     - 0
     - not judged
     - 0
     - not run
     - 38,061 logic cells, die 3246.68 x 2029.12 um, 44.6%
     - 004-outline-growth
   * - 005
     - 7
     - scan stitching and shift simulation; global route of the stitched placement stopped
     - as run 004 without the chains
     - 0
     - not judged
     - GRT-0229 with the chains
     - not run
     - 16 chains, longest 315
     - 005-scan-chains
   * - 006
     - 7
     - routed layout and GDS, whole sign-off
     - +0.65 / +2.18 / +4.14 extracted; shift hold -0.30
     - 0
     - func +0.32 / +0.14 / +0.05 at ss / tt / ff
     - 0
     - 0
     - 48,091 cells, 45.4% routed
     - 006-routed-signoff
   * - 007
     - 7
     - abstract trial of run 006's views in a small top
     - ports within 2 ps of the block's own slacks at ss and ff
     - 0
     - input hold +0.32 / +0.05 at ss / ff
     - 0
     - 0 in the trial
     - 342 nets, every pin reached
     - 007-abstract-trial
   * - 008
     - 7
     - capture pulses with clock delays on run 006's database
     - not judged
     - 0
     - not judged
     - not run
     - not run
     - 400 full pulses a pin on clk_wr and clk_rww at ss and ff, none on clk_cfg
     - 008-capture-pulse-delays
   * - 009
     - 7
     - clock trunks on run 006's placement, seven trials
     - +0.13 after the tree stage's repair, estimate
     - 0
     - +0.07, estimate
     - not run
     - not run
     - clk_wr / clk_rww insertion 3.08 / 2.70 ns at ss on the tree database
     - 009-clock-trunks
   * - 010
     - 7
     - routed layout with clock trunks and ECO, GDS, whole sign-off
     - +0.57 / +2.35 extracted, func / shift
     - 0
     - func +0.38 / +0.15 / +0.07, shift +0.22 / +0.11 / +0.05 at ss / tt / ff
     - 0
     - 0
     - 49,299 cells; clk_wr insertion 3.55 ns at ss
     - 010-trunk-signoff
   * - 011
     - 7
     - run 010 with a tap beside each SRAM clock pin, from the tree stage; not taken
     - -0.07 / +2.35 extracted, func / shift
     - -0.07
     - passes
     - 0
     - not run
     - 20 slew pins over at ss; clk_wr insertion 3.51 ns
     - 011-sram-clock-taps
   * - 012
     - 7
     - run 010 with SRAM clock pin buffers in the tree, to detailed routing and ECO; not taken
     - -0.25 before the ECO, extracted
     - not judged
     - not judged
     - 0
     - not run
     - clk_wr / clk_rww insertion 3.66 / 3.48 ns at ss before the ECO
     - 012-pin-buffers-in-tree
   * - 013
     - 7
     - run 010's routing with the ECO's clock repair, GDS, ``signoff run``
     - +0.56 / +2.35 extracted, func / shift
     - 0
     - func +0.24 / +0.04 / +0.01 at ss / tt / ff
     - 0
     - 0
     - 16 slew pins over at ss; clk_wr insertion 3.56 ns
     - 013-eco-clock-repair
   * - 014
     - 7
     - clean checkout, two ECO rounds, GDS, ``signoff run``
     - +0.56 / +2.35 extracted, func / shift
     - 0
     - func +0.38 / +0.15 / +0.07, shift +0.38 / +0.14 / +0.05
     - 0
     - 0
     - 48,933 cells; 1 slew pin, 1 load pin over; clk_wr insertion 3.29 ns, skew 0.615 ns
     - 014-eco-two-rounds
   * - 015
     - 7
     - clean checkout, three ECO rounds, GDS, ``make signoff``
     - +0.56 / +2.35 extracted, func / shift
     - 0
     - func +0.38 / +0.15 / +0.07, shift +0.38 / +0.14 / +0.05
     - 0
     - 0
     - 48,921 cells; 1 slew pin over (0.82 ns); every clock measure passes
     - 015-release-candidate
   * - 016
     - 7
     - run 015 with clustered loads repeated on the route, GDS, ``signoff run --release``
     - +0.56 / +2.35 extracted, func / shift
     - 0
     - func +0.38 / +0.15 / +0.07, shift +0.38 / +0.14 / +0.05
     - 0
     - 0
     - 48,908 cells; ``SIGNOFF PASS``, every project script passes
     - 016-signoff
   * - 017
     - 7
     - clean checkout of release 1.0, ``make signoff``
     - +0.56 / +2.35 extracted, func / shift
     - 0
     - func +0.38 / +0.15 / +0.07, shift +0.38 / +0.14 / +0.05
     - 0
     - 0
     - final database equal to run 016's; ``SIGNOFF PASS``
     - 017-clean-release-build
   * - 018
     - 8
     - two floorplans, detailed placement, global route for timing
     - A +2.13 / +3.00 / +4.03, at global route -1.10 / +1.17 / +2.24; B +1.15 / +3.27 / +4.64, at global route -3.81 / -1.51 / +3.77
     - not recorded
     - not judged
     - A 5,393, B 8,160
     - not run
     - 43,433 logic cells, die 3468.40 x 2167.84 um; A taken
     - 018-eight-track-floorplans
   * - 019
     - 7
     - tree stage onwards with SRAM clock pin buffers, ECO setup repair, ``make signoff``, ``signoff run --record``
     - +0.093 / +2.355 extracted, func / shift
     - 0
     - ff func +0.060, shift +0.055
     - 0
     - 0
     - 48,443 cells; ``SIGNOFF PASS``, every project script passes
     - 019-clock-layers-and-setup-repair
   * - 020
     - 8
     - arrangement A through global route
     - not reached
     - not reached
     - not judged
     - 7,188, stopped
     - not run
     -
     - 020-eight-track-routing
   * - 021
     - 8
     - margins given to the channels, through global route
     - not reached
     - not reached
     - not judged
     - 610, stopped
     - not run
     - channels at 149% of plan
     - 020-eight-track-routing
   * - 022
     - 8
     - run 021 with placement density 0.42
     - not reached
     - not reached
     - not judged
     - 291, stopped
     - not run
     -
     - 020-eight-track-routing
   * - 023
     - 8
     - run 022 with a read-write channel of 180 um in the plan
     - not reached
     - not reached
     - not judged
     - 187, stopped
     - not run
     - channels at 129% of plan
     - 020-eight-track-routing
   * - 024
     - 8
     - run 023's tree, global route with the whole of met3 and met4
     - -2.26 at global route, SRAM read to shaper
     - -4.58
     - func +0.07, shift +0.05 at global route
     - 0
     - not run
     - detailed routing started
     - 020-eight-track-routing
   * - 025
     - 8
     - run 024 through ECO, GDS, ``signoff run --record``, project scripts
     - +0.052 extracted, func
     - 0
     - +0.055
     - 0
     - 0
     - ``SIGNOFF FAIL``: antenna 1 net, clk_rww trunk slew 0.99 ns, clk_rww skew 0.80 ns
     - 025-eight-track-signoff
   * - 026
     - 7
     - commit ``a4fc955`` from an empty build folder through ``make signoff``
     - +0.093 extracted, func
     - 0
     - +0.060
     - 0
     - 0
     - ``SIGNOFF PASS``, every figure equal to run 019's
     - 026-wpc-clean-rebuild
   * - 027
     - 8
     - tree and global routing, three ways: run 025's tree, a clk_rww segment of 1 mm, and the first route of tree nets kept
     - -0.00 at global route before repair, with the split
     -
     - not judged
     - 0
     - not run
     - slowest clk_rww run 0.922 ns, then 0.392 ns on the estimate; one clk_wr run stretched to 3.8 mm, put back
     - 027-wpc8-trunk-split-and-guides
   * - 028
     - 8
     - run 027's variant C through ECO, GDS, ``signoff run --record`` and ``--release``, project scripts
     - +0.142 extracted, func
     - 0
     - +0.069 func, +0.052 shift
     - 0
     - 0
     - ``SIGNOFF PASS``; own clock report: clk_rww skew 0.699 ns at ss against 0.6
     - 028-wpc8-signoff
   * - 029
     - 8
     - run 028's placement with taps moved clear of the macros, tree to GDS, project scripts, ``signoff run --record``, a fourth ECO round
     - +0.392 extracted, func (after three rounds)
     - 0
     - +0.051
     - 0
     - 0
     - ``SIGNOFF FAIL`` on one SRAM input slew (0.759 ns) after three rounds; the fourth round routed clean and was not judged, the build was lost; own clock report: every measure passes, clk_rww skew 0.428 ns at ss
     - 029-wpc8-taps-clear-of-macros
   * - 030
     - 8
     - commit ``1dbcf25`` from an empty build folder to the GDS, with a fourth ECO round; ``signoff run --record`` and ``--release``, project scripts
     - +0.392 extracted, func
     - 0
     - +0.079 func, +0.051 shift
     - 0
     - 0
     - ``SIGNOFF PASS`` (record and release); own clock report: every measure passes, clk_rww skew 0.428 ns at ss
     - 030-wpc8-signoff
   * - 031
     - 7, 8
     - commit ``bf0d462`` from an empty build folder (runs 019 and 030 again), clock report over every sink
     - +0.093 (7), +0.392 (8) extracted, func
     - 0
     - as runs 019 and 030
     - 0
     - 0
     - own clock report FAIL on both: clk_wr skew 1.470 / 1.496 ns at ss, clk_wr to clk_cfg 1.258 / 1.370 ns
     - 031-sram-pins-in-skew
   * - 032
     - 7, 8
     - SRAM clock pins balanced, read registers at their pins, from run 031's global placement; seven tracks to sign-off, eight tracks at global routing three ways
     - +0.196 (7) extracted, func
     - 0
     - +0.051 shift (7)
     - 7: 0; 8: 274 beside the pins, 161 within 250 um, 0 within 500 um
     - 7: 0
     - 7: ``clocks`` FAIL, one merged leaf at 159 ps of slew at tt; tree estimate clk_wr skew 0.339 ns over every sink
     - 032-sram-clock-balanced
   * - 033
     - 7
     - run 032's routing with the ECO's merge held to the leaf span; four ECO rounds, GDS, ``signoff run --record``, project scripts
     - +0.197 extracted, func
     - 0
     - +0.060 func, +0.041 shift
     - 0
     - 0
     - ``SIGNOFF PASS`` after a fourth ECO round (three rounds: ``electrical`` FAIL, one net at 0.834 ns); own clock report over every sink: every measure passes, clk_wr skew 0.593 ns at ss
     - 033-wpc-signoff
   * - 034
     - 8
     - run 032's global placement with the read registers within 500 um of their pins, to global routing; then the level's flow back to run 030's settings, to the tree stage
     - -0.91 at global route before repair
     - not judged
     - not judged
     - 0 at the first route; the repairs' incremental route stopped on congestion (GRT-0232)
     - not run
     - no layout; with run 030's settings the tree database is bit for bit run 030's
     - 034-wpc8-read-registers-500um
   * - 035
     - 7, 8
     - run 033's and run 030's layouts unchanged; four-state simulation of the final netlists with the layout's delays at ss and ff, ``make signoff`` at both levels
     - +0.197 (7) extracted, func
     - 0
     - +0.060 func, +0.041 shift (7)
     - 0
     - 0
     - wpc: ``SIGNOFF PASS`` and every project script passes, four-state 59 of 59 at ss and ff; wpc8: ``SIGNOFF PASS``, every project script but the clock report (clk_wr skew 1.496 ns), four-state 63 of 63 at ss and ff
     - 035-four-state-layout-delays
