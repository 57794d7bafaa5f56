# PORT BUFFERS
# The flow buffers the input ports at placement, but not those held by case
# analysis in the functional constraints (scan_en, test_mode, scan_in), and
# timing repair can later hang a register straight on a port (scan_en onto
# the clk_fft controller's synchronizer). Each input port that drives any
# cell but a buffer gets one buffer at its pin for those loads, so that the
# SoC's wire sees one known gate. The clock ports feed their root muxes,
# where the trees start, and stay as they are.
set block [ord::get_db_block]
set buffered 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT"} continue
  set net [$port getNet]
  if {[$port getName] in {clk_dsp clk_fft clk_cfg scan_clk}} continue
  set loads {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || [$master getType] eq "CORE_ANTENNACELL"} continue
    if {[string match sg13g2_buf_* [$master getName]]} continue
    lappend loads [get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
  }
  if {![llength $loads]} continue
  set box [$port getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [[$block getCoreArea] yMin]]
  insert_buffer -net [$net getName] -load_pins $loads -buffer_cell sg13g2_buf_2 \
    -location [list $x $y] -buffer_name port_buffer -net_name port_buffer
  puts "port buffers: [$port getName] drove [llength $loads] cells that are not buffers"
  incr buffered
}
if {$buffered} {
  detailed_placement
}
puts "port buffers: $buffered input ports buffered"
