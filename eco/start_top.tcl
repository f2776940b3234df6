source flow/settings/$::env(DESIGN).tcl
set_thread_count $::env(THREADS)
file mkdir $build_dir

# DATABASE
# The database carries its own technology and masters, the bank's abstract among them.
read_db $::env(ECO_START_DB)

# FILL
# The ECO stage legalizes its new and resized cells among the placed ones and leaves the fill
# to the final stage, so the fill of the start comes out here.
set block [ord::get_db_block]
set cells [llength [$block getInsts]]
remove_fillers
puts "start: [expr {$cells - [llength [$block getInsts]]}] fill cells removed from $::env(ECO_START_DB)"
write_db $build_dir/5_route.odb
