# Planted fault of the stages' hold check: one scan chain's hold shortened on purpose
#
# Reads the clock tree stage's database, takes the scan link whose hold in shift at the fast corner lies nearest the
# margin among those that the repair padded with buffers, joins its scan input straight to the previous register's
# output past those buffers, and runs the stages' check of both modes on the result, which must stop with an error
# that names shift. The database is not written back.

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/views.tcl
source $flow_dir/modes.tcl
set stage_dir $::env(HOLD_FAULT_DIR)
file mkdir $stage_dir

read_db $::env(HOLD_FAULT_DB)
read_modes
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]

# The register output behind a scan input through buffers alone, with the buffers passed: {iterm {buffer ...}} or {}
proc link_source {iterm} {
  set passed {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      return [list $driver $passed]
    }
    if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_dlygate* [$master getName]]} {
      return {}
    }
    lappend passed $inst
    set input ""
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        set input $pin
      }
    }
    set net [$input getNet]
  }
  return {}
}

# Scan links padded by the repair, by their hold in shift
set candidates {}
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SCD]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    continue
  }
  set source [link_source $scan_in]
  if {![llength $source] || ![llength [lindex $source 1]]} {
    continue
  }
  set slack [get_property [get_pins [$inst getName]/SCD] slack_min]
  lappend candidates [list $slack $scan_in {*}$source]
}
if {![llength $candidates]} {
  error "hold fault: no scan link holds a buffer of the hold repair, so no fault can be planted"
}
lassign [lindex [lsort -real -index 0 $candidates] 0] slack scan_in driver passed
set end "[[$scan_in getInst] getName]/SCD"
set start "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
puts [format "hold fault: scan link %s -> %s through %d buffers (%s), hold %.4f ns before" $start $end \
  [llength $passed] [join [lmap inst $passed {$inst getName}] {, }] $slack]

# Join the scan input to the register output past the buffers
$scan_in disconnect
$scan_in connect [$driver getNet]
estimate_parasitics -placement
puts [format "hold fault: hold at %s now %.4f ns, the worst of both modes and corners" $end \
  [get_property [get_pins $end] slack_min]]
check_hold_modes $hold_margin "planted fault on $end"
