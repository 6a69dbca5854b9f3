# Final layout of wpc as DEF for the picture

set build $::env(BUILD_DIR)
read_db [file join $build final.odb]
file mkdir [file join $build images]
write_def [file join $build images layout.def]
