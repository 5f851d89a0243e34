# Shared reading of the ASAP7 kit and the approved cell list

set platform_dir $::env(FLOW_HOME)/platforms/asap7
suppress_message STA 1212
set cell_suffixes {R L SL}

proc read_kit_lefs {{extra_lefs {}}} {
  global platform_dir cell_suffixes
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach suffix $cell_suffixes {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
  }
  foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $platform_dir/lef/$macro.lef
  }
  foreach lef $extra_lefs {
    read_lef $lef
  }
}

# corner is SS, TT or FF; every threshold flavour is read because synthesis
# may mix them, and the macros have one typical view for every corner
proc read_kit_libs {corner {extra_libs {}}} {
  global platform_dir
  set lib_dir $platform_dir/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz] {
        if {[string match *250407* $lib]} continue
        read_liberty $lib
      }
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
  }
  foreach lib $extra_libs {
    read_liberty $lib
  }
}

# Every library cell that is not on the approved list is dont_use, so that
# no repair step can bring one in.
proc apply_cell_list {list_file} {
  set approved [dict create]
  set file [open $list_file]
  foreach line [split [read $file] "\n"] {
    set name [string trim [lindex [split $line "#"] 0]]
    if {$name ne ""} {
      dict set approved $name 1
    }
  }
  close $file
  if {[dict size $approved] == 0} {
    error "approved cell list $list_file is empty"
  }
  set barred {}
  foreach lib_cell [get_lib_cells */*] {
    set name [get_name $lib_cell]
    if {[string match fakeregfile* $name] || [string match transpose_* $name]} continue
    if {![dict exists $approved $name]} {
      lappend barred $lib_cell
    }
  }
  set_dont_use $barred
  puts "cell list: [dict size $approved] approved, [llength $barred] library cells barred"
}

# Slow and fast corners in one session; extra_libs is a dict of corner to files
proc read_kit_corners {corners {extra_libs {}}} {
  global platform_dir
  define_corners {*}$corners
  set lib_dir $platform_dir/lib/NLDM
  foreach corner $corners {
    foreach vt {RVT LVT SLVT} {
      foreach group {AO INVBUF OA SIMPLE} {
        foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz] {
          if {[string match *250407* $lib]} continue
          read_liberty -corner $corner $lib
        }
      }
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
    if {[dict exists $extra_libs $corner]} {
      foreach lib [dict get $extra_libs $corner] {
        read_liberty -corner $corner $lib
      }
    }
  }
}
