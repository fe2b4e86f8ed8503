# Elaboration for the four-state run
yosys -import

set files $::env(XCHECK_FILES)
set output $::env(XCHECK_VERILOG)
set active_lines $::env(XCHECK_ACTIVE_LINES)

# Read the sources with the vendor cells as black boxes
puts "elaborate: reading [llength $files] source files, $active_lines active lines"
read_verilog -lib +/ecp5/cells_sim.v
set cells [exec yosys-config --datdir]/ecp5/cells_bb.v
read_slang --top top --top xcheck_parameters -G ACTIVE_LINES=$active_lines --empty-blackboxes --allow-use-before-declare -v $cells {*}$files

# Turn processes into registers and multiplexers, with no optimization
hierarchy -top top
yosys proc
memory -nomap
opt_clean

# Map the cells that Verilog cannot express
simplemap {t:$bwmux}
write_verilog -noattr $output
puts "elaborate: wrote $output"
