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

# Padding between cells whose M1 pins come too close to a shared edge. The
# router reaches a pin with a VIA12 on an M1 track, and the tracks (pitch 36
# nm) do not follow the sites (54 nm), so the via's M1 can stand half its
# width beside the pin. Two abutting cells then keep the M1 spacing only if
# their pins' gaps to the shared edge add up to the spacing plus that
# overhang. Run 93's top broke it between NAND5xp2's output (9 nm from its
# west edge) and MAJIxp5's (17 nm from its east edge): 17 nm of M1, which
# the detailed route left and the next route found. For every pair of
# approved masters that can break it, the side with the smaller gap gets one
# site of padding in every legalisation of the session.
proc pad_close_edge_pins {{list_file flow/cells/approved_cells.txt}} {
  set db [ord::get_db]
  set tech [$db getTech]
  set spacing [[$tech findLayer M1] getSpacing]
  set overhang 0
  foreach box [[$tech findVia VIA12] getBoxes] {
    if {[[$box getTechLayer] getName] eq "M1"} {
      set overhang [expr {([$box xMax] - [$box xMin]) / 2}]
    }
  }
  if {$spacing <= 0 || $overhang <= 0} {
    error "pad_close_edge_pins: no M1 spacing or VIA12 in the technology"
  }
  set file [open $list_file]
  set names {}
  foreach line [split [read $file] "\n"] {
    set name [string trim [lindex [split $line "#"] 0]]
    if {$name ne ""} {
      lappend names $name
    }
  }
  close $file
  set gaps {}
  foreach name $names {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "pad_close_edge_pins: approved cell $name is not in the database"
    }
    set width [$master getWidth]
    set west $width
    set east $width
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M1"} continue
          set west [expr {min($west, [$box xMin])}]
          set east [expr {min($east, $width - [$box xMax])}]
        }
      }
    }
    lappend gaps $name $west $east
  }
  set pad_west [dict create]
  set pad_east [dict create]
  foreach {left left_west left_east} $gaps {
    foreach {right right_west right_east} $gaps {
      if {$left_east + $right_west >= $spacing + $overhang} continue
      if {$right_west <= $left_east} {
        dict set pad_west $right 1
      } else {
        dict set pad_east $left 1
      }
    }
  }
  if {[dict size $pad_west] > 0} {
    set_placement_padding -masters [dict keys $pad_west] -left 1
  }
  if {[dict size $pad_east] > 0} {
    set_placement_padding -masters [dict keys $pad_east] -right 1
  }
  puts "pins: one site of padding west of [lsort [dict keys $pad_west]], east of [lsort [dict keys $pad_east]]"
}
