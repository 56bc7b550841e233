# ============================================================================
# eco_compare.tcl
# Proof of each differing module against 1.0's synthesis
# ============================================================================

yosys -import

set project $::env(PROJECT_ROOT)
set cells   $::env(ECO_CELL_MODELS)
set report  $::env(ECO_COMPARE_REPORT)
set work    [file dirname $report]

# Yosys's rename and proc are called through the yosys command, since Tcl
# has commands of those names.

# ----------------------------------------------------------------------------
# One module of one netlist on the cells' own logic
# ----------------------------------------------------------------------------

# A module below the top is flattened with its own submodules. The top keeps
# its submodules as black boxes, which the modules' own proofs cover.
# Registers keep their synthesized names and so do the wires that they
# drive. Gates and wires that synthesis numbered (_123_) are hidden, since
# equal numbers in the two netlists name unrelated logic.
proc module_logic {netlist module kind side} {
  design -reset
  read_verilog -lib $::project/rtl/mme_slice.v
  read_verilog $::cells
  read_verilog $netlist
  hierarchy -top $module
  if {$kind eq "top"} {
    blackbox A:keep_hierarchy $module %d
  } else {
    setattr -mod -unset keep_hierarchy
  }
  yosys rename -wire t:DFF* t:SDF* t:ICG* t:DLL* t:DHL* t:ASYNC*
  yosys rename -hide w:_*_ c:_*_
  yosys proc
  flatten -noscopeinfo -separator /
  hierarchy -top $module
  opt_clean
  yosys rename -enumerate -pattern "\$${side}_%"
  yosys rename $module $side
}

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

set handle [open $::env(ECO_MODULES)]
set rows [split [string trim [read $handle]] \n]
close $handle

set output [open $report w]
set index 0
foreach row $rows {
  incr index
  lassign [split $row \t] kind module path added
  if {$kind eq "new"} {
    puts $output "module $module new $path"
    continue
  }

  module_logic $::env(ECO_OLD_NETLIST) $module $kind gold
  design -stash old_$index
  module_logic $::env(ECO_NEW_NETLIST) $module $kind gate
  design -copy-from old_$index -as gold gold

  # Inputs that only the new module has read as undriven in the old one
  if {$added ne "-"} {
    foreach port [split $added ,] {
      lassign [split $port :] direction name bits
      add -$direction $name $bits gold
    }
  }

  # The cells' flop models hold their state in latches, which the solver
  # takes as flops once made synchronous
  equiv_make gold gate equiv
  hierarchy -top equiv
  async2sync
  equiv_struct
  equiv_simple
  tee -q -o $work/status.txt equiv_status

  set status_handle [open $work/status.txt]
  set status [read $status_handle]
  close $status_handle
  puts $output "module $module $kind $path"
  puts -nonewline $output $status
}
close $output
