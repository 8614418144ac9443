set block $::env(BLOCK)
set block_dir $::env(BLOCK_DIR)
set out $::env(OUT)
set num_threads $::env(NUM_THREADS)

source flow/lib/platform.tcl
source $block_dir/setup.tcl
