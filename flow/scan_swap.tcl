# Scan swap: every plain flop becomes its scan twin; chains are stitched after placement
source flow/common.tcl
load_checkpoint $env(FLOW_OUT_DIR)/floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Until the chains are stitched, each scan input repeats its flop's data input, so that the
# swap changes no function in either mode.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge drive flavour]} {
    continue
  }
  set plain 0
  foreach pattern $env(SCAN_KEEP_PLAIN) {
    if {[string match $pattern $name]} {
      set plain 1
    }
  }
  if {$plain} {
    incr kept
    continue
  }
  # the twin has two more pins, so the instance is made anew under the same name
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  dict set nets SE $scan_enable
  dict set nets SI [dict get $nets D]
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_$flavour"] $name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  incr swapped
}
puts "scan swap: $swapped flops swapped, $kept kept plain"
global_connect

write_checkpoint_files scan
report_design_area
