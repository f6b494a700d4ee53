# Hand-off views of one level

# The caller defines handoff_stop, which reports and exits 2.

proc handoff_setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    handoff_stop "$name is not set"
  }
  return [string trim $::env($name)]
}

proc handoff_read {what command file} {
  if {![file readable $file]} {
    handoff_stop "cannot read $what $file"
  }
  if {[catch {uplevel #0 [list {*}$command $file]} message]} {
    handoff_stop "$what $file: $message"
  }
}

# Kit Liberty files of one corner, every threshold voltage, and the
# register files, which have one typical view for every corner
proc handoff_kit_libs {kit corner} {
  set codes {slow SS typical TT fast FF}
  if {![dict exists $codes $corner]} {
    handoff_stop "corner $corner is not slow, typical or fast"
  }
  set code [dict get $codes $corner]
  set files {}
  foreach vt {R L SL} {
    foreach group {AO_%_nldm_211120 INVBUF_%_nldm_220122 OA_%_nldm_211120 SEQ_%_nldm_220123 SIMPLE_%_nldm_211120} {
      lappend files $kit/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}VT_$code] $group].lib
    }
  }
  lappend files $kit/lib/NLDM/fakeregfile_64x64.lib $kit/lib/NLDM/fakeregfile_32x46.lib
  return $files
}

proc handoff_kit_lefs {kit} {
  set files [list $kit/lef/asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    lappend files $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  lappend files $kit/lef/fakeregfile_64x64.lef $kit/lef/fakeregfile_32x46.lef
  return $files
}

# Read one level of the hand-off folder at the corners given, with the
# parasitics named in HANDOFF_SPEF_<corner> or else the level's own. The top
# links against the partition's abstract and its timing view of each corner.
proc handoff_read_level {corners} {
  set folder [handoff_setting HANDOFF_DIR]
  set kit [handoff_setting HANDOFF_KIT]
  set level [handoff_setting HANDOFF_LEVEL]
  set partition [handoff_setting HANDOFF_PARTITION]

  # Read the corners' Liberty
  define_corners {*}$corners
  foreach corner $corners {
    set libs [handoff_kit_libs $kit $corner]
    if {$level ne $partition} {
      lappend libs $folder/$partition/${partition}_$corner.lib
    }
    foreach lib $libs {
      handoff_read "$corner Liberty" "read_liberty -corner $corner" $lib
    }
  }

  # Read the abstracts and link the netlist
  set lefs [handoff_kit_lefs $kit]
  if {$level ne $partition} {
    lappend lefs $folder/$partition/$partition.lef
  }
  foreach lef $lefs {
    handoff_read LEF read_lef $lef
  }
  handoff_read netlist read_verilog $folder/$level/$level.v
  if {[catch {link_design $level} message] || [ord::get_db_block] eq "NULL"} {
    handoff_stop "cannot link $level: $message"
  }

  # Read the parasitics
  set spefs {}
  foreach corner $corners {
    set spef $folder/$level/${level}_$corner.spef
    if {[info exists ::env(HANDOFF_SPEF_$corner)]} {
      set spef $::env(HANDOFF_SPEF_$corner)
    }
    handoff_read "$corner parasitics" "read_spef -corner $corner" $spef
    lappend spefs $spef
  }
  return $spefs
}
