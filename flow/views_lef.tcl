# ==============================================================================
# views_lef.tcl : LEF abstract of the block
# ==============================================================================

# Pins, met5 supply pins and obstructions over every layer that the layout
# occupies.
set_thread_count $::env(NUM_THREADS)
read_db $::env(INPUT)
write_abstract_lef -bloat_occupied_layers $::env(OUTPUT).tmp
file rename -force $::env(OUTPUT).tmp $::env(OUTPUT)
