# Simulation models for the cells of gate-level netlists
# Usage: tclsh checks/cell_models.tcl OUTPUT_DIR MACRO_MODELS NETLIST..., which writes OUTPUT_DIR/cells.f

lassign $argv output_dir macro_models
set netlists [lrange $argv 2 end]
set kit_dir $env(PLATFORM_DIR)/verilog/stdcell
file mkdir $output_dir

proc fail {message} {
  puts "FAIL cell_models $message"
  exit 1
}

# Kit models
# The flow's reduced flop models repeat modules of the sequential file, so they are left out.
set kit_files {}
foreach path [lsort [glob -nocomplain $kit_dir/*.v]] {
  if {[file tail $path] ne "dff.v"} {
    lappend kit_files $path
  }
}
if {[llength $kit_files] == 0} {
  fail "no cell models in $kit_dir"
}

set models [dict create]
foreach path $kit_files {
  set handle [open $path]
  set text [read $handle]
  close $handle
  foreach chunk [split [string map {endmodule \x01} $text] \x01] {
    if {![regexp {module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*)$} $chunk -> name ports body]} {
      continue
    }
    set directions {}
    foreach {line direction names} [regexp -all -inline {(input|output)\s+([^;]+);} $body] {
      foreach port [split $names ,] {
        lappend directions [string trim $port] $direction
      }
    }
    set ports [lmap port [split $ports ,] {string trim $port}]
    dict set models $name [list [lsearch -all -inline -not $ports {}] $directions]
  }
}

# Modules that the macro models and the netlists define
set defined {}
foreach path [concat $macro_models $netlists] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set handle [open $path]
  foreach name [regexp -all -inline -line {^\s*module\s+(\w+)} [read $handle]] {
    lappend defined $name
  }
  close $handle
}
set defined [lsort -unique [lmap {whole name} $defined {set name}]]

# Masters that the netlists instantiate
set masters {}
foreach path $netlists {
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s+([A-Za-z]\w*)\s+\\?\S+\s*\(} $line -> master] && $master ni {module input output wire assign}} {
      dict set masters $master 1
    }
  }
  close $handle
}

# Wrappers for other threshold flavours
# The kit ships models of its RVT cells alone, so each LVT or SLVT cell instantiates its RVT twin,
# which has the same function and pins.
set wrappers [open $output_dir/flavours.v w]
puts $wrappers "`timescale 1ns/10ps"
set missing {}
set wrapped 0
foreach master [lsort [dict keys $masters]] {
  if {[dict exists $models $master] || $master in $defined} {
    continue
  }
  if {![regexp {^(.*_ASAP7_75t)_(L|SL|SRAM)$} $master -> stem flavour]} {
    lappend missing $master
    continue
  }
  set twin ${stem}_R
  if {![dict exists $models $twin]} {
    lappend missing $master
    continue
  }
  lassign [dict get $models $twin] ports directions
  if {[llength $ports]} {
    puts $wrappers "module $master ([join $ports {, }]);"
  } else {
    puts $wrappers "module $master;"
  }
  foreach {port direction} $directions {
    puts $wrappers "  $direction $port;"
  }
  set connections [lmap port $ports {format ".%s(%s)" $port $port}]
  puts $wrappers "  $twin twin ([join $connections {, }]);"
  puts $wrappers "endmodule"
  incr wrapped
}
close $wrappers
if {[llength $missing]} {
  fail "no model for [llength $missing] masters: [lrange $missing 0 9]"
}

set list [open $output_dir/cells.f w]
foreach path [concat $kit_files [list $output_dir/flavours.v] $macro_models] {
  puts $list [file normalize $path]
}
close $list
puts "cell_models: [dict size $masters] masters, $wrapped flavour wrappers"
