Design review
=============

The plan was reviewed before design work from the requirements and the plan alone, and the
findings below were worked by hand. DR-20 to DR-25 come from a later reading of the same plan, and DR-26 to DR-33 from a review
of the revised specification, which changed the reset and FIFO schemes. DR-34 to DR-41 come
from a review of the clock tree section (trunks, taps and leaves, run 009) from the requirements
and the specification alone, and DR-42 to DR-47 from a review of the ECO's clock repair in the
same way. DR-48 to DR-53 come from a review of release 1.0, DR-54 to DR-60 from the
eight-track level, DR-61 from run 028 and DR-62 from run 032.
Each row names the test or run that covers it. A row stays open until that test or run exists
and passes, and the status column names the run that closed it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - DR-1
     - A bit in cycle 0 reached ``drv_data`` in cycle 9 when the index fed an extra register,
       leaving no spare cycle.
     - serious
     - Latency counted at the pins. The index drives the macro's own address register, so the
       word appears in cycle n + 8.
     - bench run ``latency``: equal on all tracks, 8, bound 9
     - closed: the bench runs pass at commit 447f67d
   * - DR-2
     - A transition whose sums saturated to the no-transition code was sent as that code.
     - serious
     - Shift saturates to -127..127, and -128 marks a cell without a transition, with the level
       in the boost field.
     - bench run ``saturation``
     - closed: the bench runs pass at commit 447f67d
   * - DR-3
     - With an NRZI ``rb_bit``, a wrong start level or one missed transition inverted every
       tag's polarity and error sign.
     - serious
     - ``rb_bit`` is the detected NRZ level, and tags are built from levels.
     - bench run ``adapt``: planted shift error on one pattern per polarity moves toward zero
     - closed: the bench runs pass at commit 447f67d
   * - DR-4
     - ``rst_cfg_n`` near a clk_wr edge cleared address bits of a host write in the setup
       window. ``rst_wr_n`` during an accumulator read left the AXI read unanswered.
     - serious
     - Crossing data registers have no reset, every domain resets synchronously, each of
       clk_cfg and clk_wr reads the other's reset register, and a track access meeting a
       clk_wr reset ends with SLVERR.
     - bench run ``resets``: each reset alone in mid-traffic, access in the first cycle after
     - closed: the bench runs pass at commit 447f67d
   * - DR-5
     - With clk_rww stopped, ``rst_wr_n`` made the read side take five consumed words again.
       ``rst_rww_n`` alone made the write pointer jump while it was sampled.
     - serious
     - Each FIFO side that is reset flushes through a handshake that holds both pointers at
       zero until both sides agree, and the pointer synchronizer is one stage longer than the
       flush flag's.
     - bench runs ``resets`` and ``rww_stop``
     - closed: the bench runs pass at commit 447f67d
   * - DR-6
     - Gain and clamp carried by a toggle kept only the parity of writes, so a reset of one
       side after two writes left the read side at a wrong gain.
     - serious
     - Four-phase handshake, sent again after every change and after a reset of either side.
     - bench runs ``resets`` and ``rww_stop``
     - closed: the bench runs pass at commit 447f67d
   * - DR-7
     - The last stage of a reset synchronizer on a scan chain cleared its whole domain at the
       first 0 shifted through it.
     - serious
     - In scan mode the domain reset comes from its port through a multiplexer, and no stage
       of a reset synchronizer is on a chain.
     - scan shift simulation through every chain, capture pulse simulation
     - closed: the shift simulation passes (run 005), and the capture pulse simulation of
       the final netlist passes over 200 trigger phases (run 006)
   * - DR-8
     - At 7 or 9 tracks the rule of two rows had no answer, and at 10 five macros did not fit
       beside the notch.
     - serious
     - The arrangement rule is defined for every track count from 6 to 10, and the
       specification shows the fit of the chosen count. Fixing the count at 8 was not taken,
       because the count is the sizing parameter.
     - floorplan run at the chosen count
     - closed: run 003 places seven tracks on the 1.6:1 outline
   * - DR-9
     - Macros turned by 90 degrees had their met4 ring sides parallel to the met5 straps and
       never joined the grid.
     - serious
     - Macros keep the R0 family of orientations.
     - unconnected-supply check at global placement, sign-off macros and grid checks
     - closed: sign-off macros and grid pass on the routed layout (run 006)
   * - DR-10
     - Four turned macros with channels needed 2166 um where 2100 um lay beside the notch.
     - serious
     - Two columns of four unturned macros with paired faces, about 1736 by 2116 um.
     - first placement with the floorplan check
     - closed: run 003, macro checks of the floorplan check pass
   * - DR-11
     - The clk_wr insertion budget left out the port driver and the derate, 3.68 ns against
       3.5 ns.
     - serious
     - Budget of 3.15 ns, 3.31 ns with derate, with a scripted trunk and clkbuf_16 repeaters.
     - insertion-delay script at the first clock tree
     - closed: run 016, ``make clock_report`` reads 3.19 ns on clk_wr and 2.75 ns on clk_rww
       at ss on the extracted layout (run 006: 6.36 and 4.14 ns; run 010: 3.55 ns on clk_wr)
   * - DR-12
     - A set count of 2^8 never matched the count, and a lowered k made one step of many means.
     - minor
     - k runs 0 to 7, the step is taken when count + 1 reaches 2^k, and accumulators are swept
       (see DR-20).
     - bench run ``setcount``
     - closed: the bench runs pass at commit 447f67d
   * - DR-13
     - The bypass returned a half-merged word for a partial-strobe host write.
     - minor
     - Every RW write is a whole word.
     - bench run ``collide``
     - closed: the bench runs pass at commit 447f67d
   * - DR-14
     - A host request could be taken twice.
     - minor
     - Requests and answers are toggles of equal value.
     - bench run ``collide``: back-to-back reads of different words
     - closed: the bench runs pass at commit 447f67d
   * - DR-15
     - A reset near an edge could write a half-cleared address.
     - minor
     - Address, data and mask registers have no reset, and the controls reset synchronously.
     - bench run ``resets``: ``rst_wr_n`` in the cycle of a host write
     - closed: the bench runs pass at commit 447f67d
   * - DR-16
     - A tag after a reset or gap was built from stale bits.
     - minor
     - A track writes to its FIFO only after enough consecutive valid samples (see DR-25).
     - bench run ``lock``
     - closed: the bench runs pass at commit 447f67d
   * - DR-17
     - Port registers could fall outside the window around the mean arrival.
     - minor
     - Port registers of each clock within 0.45 ns of each other at every corner.
     - skew script and the sign-off clocks check
     - closed: the spread is at most 0.28 ns at every corner, and sign-off clocks passes
       (run 006)
   * - DR-18
     - Controller registers could sit on a chain.
     - minor
     - Controller registers are kept off the chains and out of the counts.
     - chain report of the scan stage
     - closed: the chain report of run 005 counts no controller or reset synchronizer stage
   * - DR-19
     - The outline was sized before scan.
     - minor
     - The outline is sized from the scan-inserted area plus a measured growth allowance,
       25% since run 003.
     - utilization check at placement
     - closed: run 004 reads 44.6% after placement repair with 25% growth
   * - DR-20
     - Lowering k from 7 to 0 with an accumulator at count 100 and sum 4000 stepped the entry
       by 4040 >> 3 at the next measurement, before the host could sweep.
     - serious
     - A new k starts a hardware sweep, measurements are discarded until every track has
       finished, and only then does k change.
     - bench run ``setcount``
     - closed: the bench runs pass at commit 447f67d
   * - DR-21
     - The loop sign was undefined. A late transition gives a positive Mueller and Muller
       error, and adding it to the shift would push the transition later still.
     - serious
     - Positive shift is a later transition and positive error a late one, and the step
       subtracts the scaled mean.
     - bench run ``adapt``: closed loop, the error must shrink
     - closed: the bench runs pass at commit 447f67d
   * - DR-22
     - ``rst_rww_n`` asserting asynchronously cleared the FIFO read pointer under a running
       adapter, which could take a torn word.
     - serious
     - All logic resets synchronously, and a FIFO side learns of the other side's reset only
       through the synchronized flush flag, which blocks it first.
     - bench run ``resets``
     - closed: the bench runs pass at commit 447f67d
   * - DR-23
     - An asynchronously cleared ``csb`` or ``web`` could change inside the macro's setup
       window and leave a word partly written.
     - serious
     - The macro controls reset from the synchronously asserted domain reset.
     - bench run ``resets``, and the timing of every path into the macro pins
     - closed: the bench passes, and sign-off slack meets setup and hold into every macro
       pin in func at all three corners (run 006), on the SRAM's typical-only model
   * - DR-24
     - The effect of ``fmt_data`` with ``fmt_valid`` low was undefined, so a gap with data at
       1 toggled the level in one reading and not in another.
     - minor
     - A bit with ``fmt_valid`` low or received during reset enters as 0, and the pipeline
       keeps advancing.
     - bench run ``saturation``: gaps with ``fmt_data`` at 1
     - closed: the bench runs pass at commit 447f67d
   * - DR-25
     - Eight valid samples are one short: the fourth preceding bit of a tag needs the level
       before them, which could be stale.
     - serious
     - Nine consecutive valid samples, ``k - 5`` to ``k + 3``, before a FIFO write.
     - bench run ``lock``: transition at the fifth sample after a gap, both stale levels
     - closed: the bench runs pass at commit 447f67d
   * - DR-26
     - After a clk_wr reset, request, seen and answer toggles at their reset values let a
       stale access run after its SLVERR, lost a new request, or took a false answer. A
       clk_cfg reset made a phantom request.
     - serious
     - While either domain is in reset, clk_wr loads its seen and answer toggles from the
       request toggle and drops the answer of the frame in progress, and clk_wr in reset wins
       over a matching toggle.
     - bench run ``resets``: accesses before, during and right after each reset
     - closed: the bench runs pass at commit 447f67d
   * - DR-27
     - Two clk_wr resets in quick succession let the read side take a stale acknowledge,
       unblock, and then see the write pointer jump back, delivering up to 15 stale words.
     - serious
     - A reset raises its flush flag only once the other side's acknowledge is low, and the
       flag clears only with the acknowledge, judged one register late, and a zero pointer.
     - bench run ``resets`` with back-to-back resets, FIFO stress test of random resets
     - closed: the bench runs pass at commit 447f67d
   * - DR-28
     - A clk_rww reset of two cycles fell between two clk_cfg edges, so gain and clamp were
       never sent again. After a clk_cfg reset a stale high acknowledge let held data change
       while clk_rww sampled it.
     - serious
     - clk_rww holds a request level after its reset until it has the values, and the sender
       starts only with its acknowledge seen low.
     - bench run ``resets``: short clk_rww reset after two gain writes
     - closed: the bench runs pass at commit 447f67d
   * - DR-29
     - With a flag synchronizer one stage shorter than the pointer's, a registered block
       acts at the same edge as a jumped pointer.
     - minor
     - The block acts in the same cycle as the synchronized flag.
     - FIFO stress test of random resets, bench run ``resets`` with clk_rww resets just after
       clk_wr edges
     - closed: the stress test passes on the RTL and fails on copies with a flag synchronizer
       of three or four stages and with a block on a registered flag
   * - DR-30
     - A clk_rww reset while clk_wr is stopped lets one word from before the reset be taken
       when clk_wr restarts.
     - minor
     - Stated as the only exception in the specification and the interface.
     - bench run ``rww_stop``
     - closed: the bench runs pass at commit 447f67d
   * - DR-31
     - The reset's edges at the ports were not stated, and an AXI ready set at the edge where
       the cfg reset acts accepted a transfer that was then lost.
     - minor
     - Edge counts and the shortest pulse stated, and every AXI ready and valid output gated
       by the domain reset.
     - bench run ``resets``: access in the first cycle after each reset
     - closed: the bench runs pass at commit 447f67d
   * - DR-32
     - The first measurement after a clk_rww reset can come later than the ninth sample,
       since the flush handshake must finish first.
     - minor
     - The interface says no earlier than the ninth sample and not before the flush ends.
     - bench runs ``resets`` and ``lock``
     - closed: the bench runs pass at commit 447f67d
   * - DR-33
     - A host write of an accumulator during a sweep had no stated outcome, and the reset
       rules for a write in the reset's frame disagreed between documents.
     - minor
     - Either value, order free. A write in the reset's frame leaves its word unchanged or
       written.
     - bench run ``setcount``
     - closed: the bench runs pass at commit 447f67d
   * - DR-34
     - An SRAM clock pin, one stage ahead of the flip-flops, arrives 0.48 to 0.9 ns before the
       latest flip-flop of its domain (a far tap with a full leaf against an SRAM tap on the same
       driver), over the 0.6 ns domain skew.
     - serious
     - The skew limits count every clock sink, SRAM clock pins included, and the balance delays
       each SRAM clock pin's tap like a leaf. Each ``dout`` pin's register stands beside its pin,
       so the half-cycle read paths hold without an early SRAM clock. At eight tracks every
       placement of these registers tried failed global routing (runs 032 and 034), and that
       level keeps run 030's tree.
     - ``make clock_report`` over every sink on the extracted layout at ss, tt and ff; sign-off
       setup in every mode; run 031 (both released layouts fail, 1.470 and 1.496 ns)
     - closed at seven tracks: run 033, clk_wr skew 0.593 ns at ss over 1,956 sinks, SRAM clock pins from 2.931 to 3.188 ns; open at eight tracks, run 030 at 1.496 ns, listed in ``signoff/pending``
   * - DR-35
     - Taps sit on the trunk while the regions of the south margin, the read channel and the
       north margin lie 0.6 to 1.2 mm away round a macro. A 2.2 mm tap net of 480 fF gives
       0.73 ns of slew and 0.99 ns of delay at ss, and a full leaf behind it reaches 3.36 to
       3.52 ns.
     - serious
     - Judged on the extracted layout, where the routes round the macros are real.
     - ``make clock_report`` and sign-off slew on the extracted layout, run 010
     - closed: run 016, clk_wr insertion 3.19 ns and skew 0.51 ns at ss, no pin over the slew
       limit; the ECO's clock repair on the extracted wires made up for what the estimate did
       not see (run 010: 3.55 ns, 0.87 ns and two SRAM clock pins at 0.89 and 0.85 ns)
   * - DR-36
     - Taps within 0.35 ns and leaves within 0.25 ns could add to 0.6 ns before the 5% derate
       on about 2 ns of tree.
     - minor
     - The leaf window is domain-wide, so a leaf can't be more than 0.25 ns from the latest
       leaf whatever its tap. The specification says so, and skew is measured with the derate.
     - ``make clock_report`` at ss, tt and ff
     - closed: run 010 passes every skew over flip-flops at tt and ff; the ss miss is DR-35's
   * - DR-37
     - The stage table's rows summed to 2.89 ns against a total of 3.08 ns.
     - minor
     - The rows were read off the early (capture) clock path. They are now the late path's, which
       adds to 3.08 ns.
     - specification's stage table, run 009
     - closed: run 009
   * - DR-38
     - The node rule ("a trunk longer than 1.8 mm") was ambiguous for clk_rww, whose arms add to
       2.6 mm while its longest path is 1.6 mm.
     - minor
     - The rule counts each arm's path from the root, stem included, as the script does.
     - specification's tree steps
     - closed: run 009
   * - DR-39
     - Tap and root delay cells fall outside the rule of at most four stages, and were not
       named.
     - minor
     - The cells (clkdlybuf4s50_2 and clkbuf_2) are named, and the rule says they sit only on
       early paths.
     - specification's tree steps
     - closed: run 009
   * - DR-40
     - The controllers' own registers, clocked ahead of the gate, would show 2.7 ns of skew in
       a measure over all sinks.
     - minor
     - They are outside the balanced tree, their only path into it is the gate's enable, and
       the clock report leaves them out, as the specification states.
     - ``make clock_report``
     - closed: run 009
   * - DR-41
     - The clk_scan route from the south edge to the three multiplexers and the scan inputs'
       minimum delay were not given, and scan-in hold at the first chain flip-flop fails
       without repair.
     - minor
     - The specification describes the clk_scan route and its balance. Scan-in hold is
       repaired after routing on extracted parasitics.
     - sign-off hold in shift at ss and ff, run 010
     - closed: run 010, shift hold +0.22 / +0.11 / +0.05 ns at ss / tt / ff
   * - DR-42
     - The ECO's clock repair named no target, could take out a 0.9 ns cell and so move a
       leaf by more than the skew limit, and a cell ahead of a tap would move every leaf of
       the tap.
     - serious
     - The target is 3.2 ns at ss with the 5% late derate, as the clock report measures. Only
       cells that drive one leaf buffer come out, nearest first, and never so many that the
       leaf falls below the earliest leaf of its clock. A leaf that can't be brought in keeps
       its cells and its miss stands.
     - ``make clock_report`` at ss, tt and ff on the extracted layout after the ECO
     - closed: run 016, every measure over flip-flops passes at every corner, clk_wr skew 0.51 ns at ss
   * - DR-43
     - A leaf made earlier launches earlier, so hold from it into unchanged leaves shrinks,
       in shift too, and a falling-edge SRAM read that it captures loses setup.
     - serious
     - The ECO repairs hold in func and shift on the extracted wires after its clock changes,
       and repeats itself on its own routed result. Setup is judged by sign-off.
     - sign-off setup and hold in every mode at ss, tt and ff
     - closed: run 016, setup +0.56 ns and hold +0.38 / +0.15 / +0.07 ns (func) and +0.38 /
       +0.14 / +0.05 ns (shift) at ss / tt / ff; run 013, with one round, had kept hold at
       only +0.24 / +0.04 / +0.01 ns
   * - DR-44
     - The buffer beside a bottom-row clk0 pin makes that SRAM later than the others, which
       costs setup on its reads and hold at its inputs.
     - serious
     - Not changed. Only the two pins over the slew target get the buffer, and the paths to and
       from them are timed with their real arrivals.
     - sign-off setup and hold in every mode at ss, tt and ff
     - closed: run 016, setup +0.56 ns in func and capture at ss
   * - DR-45
     - A late leaf with no delay cells ahead of it, late from its tap wire alone, can't be
       helped by taking cells out.
     - minor
     - A clock net of one load over the slew target gets a clkbuf_16 halfway along its routed
       wire, and the net's diodes go. Leaves that stay late are listed.
     - ``make clock_report`` and sign-off slew after the ECO
     - closed: run 016; two late leaves without cells were merged into leaves in time 9 um and
       96 um away, and no clock pin is over the slew limit
   * - DR-46
     - The clock tree table counts 14 SRAM clock pins against eight macros.
     - minor
     - The block is built at seven tracks with one SRAM each, and every SRAM has two clock pins
       on clk_wr, so 14 is right. The specification says so.
     - specification's clock tree table
     - closed: run 010's netlist has seven SRAMs
   * - DR-47
     - The half cycle of the falling-edge SRAM reads rests on a duty cycle that the text does
       not give.
     - minor
     - Every clock is defined with a 50% waveform in the SDC, and the specification states it
       as the duty cycle that the block assumes at its ports. Sign-off checks minimum pulse
       width in every mode and corner.
     - sign-off ``clocks`` and minimum pulse width in every mode and corner
     - closed: run 013, ``clocks`` 24 of 24
   * - DR-48
     - Global routing laid clock trunk and tap wire on met1 and met2 although the flow sets met3 and met4 for clocks (run 012: 1.1 mm of a clk_rww trunk, +0.7 ns).
     - serious
     - Cause: the router keeps a clock net on the clock layers only while it drives no register or macro clock pin, and the tap wires to the SRAM clock pins were such leaves (3.4 mm of met2 guides on run 017); 13 nets made by insert_buffer were not marked as clock nets. A macro clock pin over 200 um from its tap gets a clkbuf_16 beside it, and the tree stage marks every clock net.
     - ``make clock_layers`` before and after, sign-off ``clocks`` and ``slack``
     - closed: run 019, SRAM leaf guides 3404 to 503 um of met2, 0 nets unmarked
   * - DR-49
     - Merged late leaves left their tap and repeater cells on the trunk as unconnected loads.
     - minor
     - The ECO deletes every cell that drives nothing, with the diodes of its output net, and then the cells that only fed it.
     - count of cells that drive nothing in the final database
     - closed: run 019, 0 cells, against 7 in run 017
   * - DR-50
     - ``make scan_shift`` simulated the stitched netlist, so the ECO's buffers and delay cells on scan paths were not simulated.
     - serious
     - The chains of the final netlist are traced from each scan_in to its scan_out, held flip-flop by flip-flop to the stitched order with only buffers and delay cells between, and shifted.
     - ``make scan_shift_final``, which fails on a swapped chain list or an inverter on a scan path
     - closed for wpc: run 019, 16 chains pass
   * - DR-51
     - The release records gave slacks but no paths.
     - minor
     - ``make worst_paths`` writes the worst setup path at ss and hold path at ff of each mode with start, end, clocks, insertion and main stages.
     - ``runs/019-worst-paths.txt``
     - closed for wpc: run 019
   * - DR-52
     - Sign-off counted 17,460 excepted endpoints against 30,556 timed, with no account by constraint.
     - minor
     - The specification's section on timing exceptions counts the endpoints of every exception by mode and shows that none is a synchronous path inside one clock. Each bound and its hold cut are counted apart, so the sum counts every endpoint twice.
     - ``make exceptions`` against sign-off's ``excepted_endpoints``
     - closed: run 017 matches exactly (17,460); run 019 gives 17,496 in both
   * - DR-53
     - The README gave 38,009 cells after synthesis and sign-off's ``synth_cells`` 39,773.
     - minor
     - 38,009 are logic cells (sign-off's ``logic_cells``), and 39,773 counts the 1,744 buffers and 20 tie cells too. The README says which is which.
     - sign-off ``size``
     - closed: run 019
   * - DR-54
     - Eight macros in two columns of four leave the channels at 109% of plan, and global routing overflowed over the second column.
     - serious
     - Margins given to the channels, a wider read-write channel, a thinner placement, and the whole of met3 and met4 for global routing.
     - runs 020 to 024, detailed routing violations
     - closed: run 025 and run 028, 0 overflow and 0 detailed routing violations
   * - DR-55
     - The insertion limit of 3.5 ns leaves about 0.3 ns for the longer trunk of the larger die.
     - serious
     - The same stages as at seven tracks: the express inverter drives the longer wire to the node, and the budget is checked on the tree database before routing.
     - ``make clock_report`` on the tree database and on the extracted layout
     - closed: run 029, 3.183 and 2.683 ns at ss and every measure within its limit at ss, tt and ff, signed off by run 030 with the same figures (run 028 had missed the clk_rww skew, 0.699 ns at ss; see DR-61)
   * - DR-56
     - The locked bench reads the track count from the ID register and can't be given a parameter.
     - minor
     - The top's TRACKS parameter defaults to the define WPC_TRACKS (7), and design8.json passes 8.
     - sign-off ``bench`` with signoff/wpc8.toml, in CI
     - closed: 659.96 Mb/s, 8 tracks, latency 8
   * - DR-57
     - The clk_rww trunk's western arm reached about 1.45 mm in one stretch, so the local driver of its farthest run of taps drove 1.35 mm of wire: 0.56 ns of slew on the placement estimate and 0.99 ns routed at ss (run 025), which failed the slew limit and the clk_rww skew.
     - serious
     - A segment per trunk: wpc8 gives clk_rww 1 mm, so the arm has two stretches and no clk_rww run is longer than 0.83 mm (0.391 ns on the estimate).
     - tree database slews and ``make clock_report`` (run 027), sign-off ``electrical`` and ``clocks``
     - closed: run 028, sign-off ``electrical`` 28 of 28 and ``clocks`` 24 of 24
   * - DR-58
     - The incremental routes of global routing's repairs route clock tree nets again through the crowded read-write channel: a clk_wr run of 760 um came back with 3.8 mm of guides (run 027), and which net comes back long changes from run to run.
     - serious
     - The stage keeps every tree net's first route and puts it back where the guides grew by more than 30% with the same pins (wpc8). The check compares pin names, not positions.
     - global routing log of run 027 (5 of 209 nets put back), sign-off ``electrical`` and ``clocks``
     - closed: run 028, 5 of 209 nets put back, sign-off ``electrical`` and ``clocks`` pass
   * - DR-59
     - The abstract check wanted every met5 strap to start on the west edge, and the eight-track grid has a VDD strap under each macro column of the south row that reaches neither edge, joining the met4 stubs that stop at the macro halos.
     - minor
     - ``scripts/check_lef.py`` takes a strap that reaches neither edge only between a die edge and the net's first full strap, within one strap pitch of the edge, and reports the count. It still fails a strap that starts inside the die elsewhere (seen on an edited abstract).
     - ``make LEVEL=wpc8 handoff`` and ``make handoff``
     - closed: run 028 (two band straps on VDD, check passes) and run 026 (wpc: none, check passes)
   * - DR-60
     - Sign-off's draw of mutants at eight tracks leaves ``wpc_cfg_to_rww`` line 38 alive: with ``cfg_rst_n`` held at 0 in the logic of ``dirty`` the transfer keeps sending, and the locked bench does not check when ``gain_active`` is loaded.
     - minor
     - A unit test of the transfer moves gain and clamp without a change pulse and expects the values sent before, then a change pulse to bring the new ones within 16 clk_rww cycles.
     - ``tests/mutants/cfg_to_rww_idle.sh`` on the RTL and with ``--mutant``, in CI and ``make signoff``
     - closed: passes on the RTL, catches the mutant ("no transfer without a change" fails)
   * - DR-61
     - A tap stands on the trunk line at its region's position along it, and where a macro lies between the line and the region the router takes its wire round the macro: on run 028 a clk_rww tap below the third macro row drove 1.76 mm of guides to leaves 560 um north, 0.574 ns of slew at ss, which the placement estimate and the balance took as a straight 0.7 mm, and set the clk_rww skew at 0.699 ns.
     - serious
     - At eight tracks (``CTS_TAP_CLEAR_MACROS``) such a tap moves along the trunk into the channel beside the macro, 5 um past its halo; 40 of 161 flip-flop taps moved. wpc keeps its tree, which met every clock limit routed (its tree database is bit for bit that of run 026 with the new script).
     - tap nets' guides at global routing, ``make LEVEL=wpc8 clock_report`` on the extracted layout
     - closed: run 029, clk_rww skew 0.428 ns at ss; the tap of that region drives 0.398 ns of slew; signed off by run 030
   * - DR-62
     - The ECO moves the sinks of a late leaf to the nearest leaf in time within 100 um that has
       room for their count, whatever their spread: on run 032 a clk_wr leaf took 22 sinks and
       drove 29 over 391 um, 159 ps of clock slew at tt against sign-off's 150 ps.
     - serious
     - A merge must also keep the group within the leaf span (200 um half-perimeter); a late
       leaf with no such target stays where it is.
     - sign-off ``clocks`` on the extracted layout
     - closed: run 033, sign-off ``clocks`` 24 of 24
