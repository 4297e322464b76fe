# technology, cells and macros of the kit at the slow and the fast corner in
# one session, so that repair sees setup and hold together

set platform $::env(PLATFORM_DIR)
if {![info exists repair_corners]} {
  set repair_corners {slow SS fast FF}
}
define_corners {*}[dict keys $repair_corners]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}

set corner_libs {}
dict for {name tag} $repair_corners {
  foreach flavor $vt_flavors {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${tag}_nldm_2*.lib*] {
        dict lappend corner_libs $name $lib
      }
    }
  }
  foreach lib $macro_libs {
    dict lappend corner_libs $name [string map [list CORNER $tag] $lib]
  }
  foreach lib [dict get $corner_libs $name] {
    read_liberty -corner $name $lib
  }
}

# Other modes (scan shift) are timed beside the layout mode, each at every
# corner, so that repair sees their hold too. Their files lie beside the SDC.
proc add_modes {modes} {
  global corner_libs
  dict for {mode file} $modes {
    read_sdc -mode $mode [file join [file dirname $::env(SDC)] $file]
    dict for {name libs} $corner_libs {
      define_scene ${mode}_$name -mode $mode -liberty $libs
    }
  }
  set_mode layout
}
