# Tsavorite-RGE hand-off sessions, shared steps

# Stop with a message when a setting or an input file is missing
proc require {names {files {}}} {
  foreach name $names {
    if {![info exists ::env($name)]} {
      puts "FAIL: $name is not set"
      exit 1
    }
  }
  foreach file $files {
    if {![file readable $file]} {
      puts "FAIL: cannot read $file"
      exit 1
    }
  }
}

# List the Liberty of one corner: the kit's cells and the SRAMs' typical views
proc corner_libs {corner} {
  set libs [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib]
  return [concat $libs $::env(RGE_MACRO_LIBS)]
}

# Read the libraries of every corner named, each tagged when there are several
proc read_corners {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      if {![file readable $lib]} {
        puts "FAIL: cannot read $lib"
        exit 1
      }
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
}

# Read each corner's parasitics. Call it after the constraints, since the
# parasitics are reduced with the ports' loads that are set when they are read.
proc read_parasitics {corners} {
  foreach corner $corners {
    set spef $::env(RGE_HANDOFF)/tsavorite_rge_$corner.spef
    if {![file readable $spef]} {
      puts "FAIL: cannot read $spef"
      exit 1
    }
    if {[llength $corners] > 1} {
      read_spef -corner $corner $spef
    } else {
      read_spef $spef
    }
  }
}

# Read the hand-off netlist on the kit's and the SRAMs' LEF
proc read_netlist {} {
  set platform $::env(FLOW_HOME)/platforms/sky130hd/lef
  foreach lef [concat $platform/sky130_fd_sc_hd.tlef $platform/sky130_fd_sc_hd_merged.lef $::env(RGE_MACRO_LEFS)] {
    if {![file readable $lef]} {
      puts "FAIL: cannot read $lef"
      exit 1
    }
    read_lef $lef
  }
  read_verilog $::env(RGE_HANDOFF)/tsavorite_rge.v
  link_design tsavorite_rge
}
