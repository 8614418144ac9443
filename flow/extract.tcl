source flow/lib/common.tcl
source flow/lib/parasitics.tcl
set_thread_count $num_threads

# a session of its own, since extraction changes the router's wires in the database it reads
read_db $out/$::env(STAGE).odb
extract_corners $out/$::env(STAGE)
