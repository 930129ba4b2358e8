# sram clock buffers
source [file join [file dirname [info script]] sram_clock.tcl]

# repair effort at global route
# setup was met at the tree, and each repair move here costs a new route estimate (about 3 s), so
# setup repair takes only the worst 5% of failing endpoints. hold repair runs in full, since the eco
# after detailed routing can only swap flavours.
set ::env(TNS_END_PERCENT) 5
