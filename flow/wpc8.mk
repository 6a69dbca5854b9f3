# Flow settings of wpc8: the block at eight tracks, with eight SRAM macros
# Read after flow/settings.mk, whose settings these replace. The order of the lines is part of
# each stage's inputs.

export TRACKS := 8

# Two columns of four macros
# Four rows leave the channels at 109% of plan, where three rows at seven tracks left 208%, and
# global routing overflowed in and over the second column, where the east-west traffic of every
# track passes (7,188 overflows, run 020). The margins above and below the stack give their
# height to the channels (610 left, run 021).
export FLOOR_MACRO_ROWS := 4
export FLOOR_CHANNEL_MARGIN := 20

# Trunks in the read-write channel between the second and third macro rows, and the clk_cfg
# trunk in the east logic above the notch, at the same share of the die as at seven tracks
export CTS_TRUNK_LINES := clk_wr_core h 1070 clk_rww_core h 1105 clk_cfg_core v 2690

# Spread the cells thinner
# met1 and met2 carried 73% of run 020's overflow, and the cells of the channels use them for
# their pins (291 left, run 022).
export PLACE_DENSITY := 0.42

# Widen the read-write channel, which held the overflow that was left
export FLOOR_CHANNEL_RW := 180

# Give global routing the whole of met3 and met4
# With the changes above 187 overflows remained (run 023), 156 of them on met3 and 26 on met4 at
# the mouths of the read-write channel, where the clock trunks also run. The 10% that the
# layer adjustment kept back on those layers for seven tracks ends it (run 024). Placement does
# not read the adjustment.
export PLACE_LAYER_ADJUST := 0.45 0.35 0.00 0.00

# Split the clk_rww trunk's western arm at a second node
# The arm reached about 1.45 mm from the root in one stretch, so the local driver of its
# farthest run of taps drove 1.35 mm of wire: 0.56 ns of slew on the placement estimate and
# 0.99 ns routed at ss (run 025), which failed the slew limit and the clk_rww skew. A segment
# of 1 mm gives the arm two stretches of about 0.73 mm each. clk_wr and clk_cfg met every
# limit routed and keep the common segment.
export CTS_TRUNK_SEGMENTS := clk_rww_core 1000

# Put back the first route of a clock tree net whose guides the repairs' routes made 30% longer
# Run 025's slowest clk_rww run, and a clk_wr run after the split above, came back from the
# incremental routes with two to five times their first route's guides.
export ROUTE_CLOCK_GUIDE_LIMIT := 1.3

# Keep each tap's wire to its group clear of the macros
# A tap of run 028 below the third macro row reached its leaves round the macro, 1.76 mm of
# wire for a span of 700 um, and set the routed clk_rww skew at ss (0.699 ns). The taps move
# along the trunk to the channel beside the macro. At seven tracks every clock limit was met
# routed, and wpc keeps its tree.
export CTS_TAP_CLEAR_MACROS := clk_wr_core clk_rww_core clk_cfg_core

# A fourth ECO round
# Run 029's third round buffered five SRAM data inputs of track 0 with a buf_8 whose routed
# wire gave 0.759 ns of slew at ss, over the 0.75 ns limit, and no round was left to see it.
export ECO_ROUNDS := 4

# Keep the SRAM clock pins one stage ahead and the read registers where placement puts them
# Balanced with the flip-flops, the SRAMs need their read registers at the pins, and at eight
# tracks every placement of them tried overflowed global routing: beside the pins 274
# overflows, within 250 um of them 161 (run 032), and within 500 um the repairs' incremental
# route stopped on congestion (run 034). This level therefore builds run 030's layout, whose
# clk_wr skew over every sink misses the specification (run 031).
export CTS_BALANCE_SRAM_PINS := 0
export STITCH_READ_REGISTER_PINS := none
