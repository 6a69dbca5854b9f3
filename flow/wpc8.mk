# Flow settings of wpc8: the block at eight tracks, with eight SRAM macros
# Read after flow/settings.mk, whose settings these replace.

export TRACKS := 8

# Macro rows of the stack, 0 for the arrangement rule of the floorplan script
export FLOOR_MACRO_ROWS := 4

# Four rows leave the channels at 109% of plan, where three rows at seven tracks left 208%, and
# placement overflowed the channels inside the stack horizontally (5,393 global routing
# overflows, run 018). The margins above and below the stack give their height to the channels.
export FLOOR_CHANNEL_MARGIN := 20

# Trunks in the read-write channel between the second and third macro rows, and the clk_cfg
# trunk in the east logic above the notch, at the same share of the die as at seven tracks
export CTS_TRUNK_LINES := clk_wr_core h 1070 clk_rww_core h 1105 clk_cfg_core v 2690
