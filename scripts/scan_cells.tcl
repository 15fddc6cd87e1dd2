# ==============================================================================
# scan_cells.tcl : kit cell models from Liberty for the scan simulation
# ==============================================================================

# Run with yosys -c; SCAN_CELLS names the Verilog file to write
yosys -import
set kit_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set output  $::env(SCAN_CELLS)

# ------------------------------------------------------------------------------
# Cells with a Liberty function
# ------------------------------------------------------------------------------

set files {}
foreach flavor {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend files [lindex [lsort [glob $kit_lib/asap7sc7p5t_${group}_${flavor}_TT_nldm_2*.lib.gz]] 0]
    }
    lappend files $kit_lib/asap7sc7p5t_SEQ_${flavor}_TT_nldm_220123.lib
}
foreach file $files {
    if {![file exists $file]} { error "missing Liberty file $file" }
    read_liberty -ignore_miss_func $file
}
write_verilog -noattr $output

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# Liberty gives the clock gates a state table, which read_liberty leaves out,
# so each gets a latch-based model here
set gates {}
foreach file $files {
    set channel [open "|zcat -f $file"]
    foreach {line name} [regexp -all -inline {cell \((ICG\w+)\)} [read $channel]] { lappend gates $name }
    close $channel
}
if {![llength $gates]} { error "no clock gate in the Liberty files" }
set channel [open $output a]
foreach gate [lsort -unique $gates] {
    puts $channel "
module $gate (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    enable_latch;
  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule"
}
close $channel
