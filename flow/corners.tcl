# Timing libraries at the slow and fast corners
# The SRAM has a typical view only, which both corners read. The SDC derates it by 10%.

define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner fast [file join $::env(CELL_LIB_DIR) sky130_fd_sc_hd__$::env(CTS_FAST_CORNER).lib]
read_liberty -corner slow $::env(SRAM_LIB)
read_liberty -corner fast $::env(SRAM_LIB)
