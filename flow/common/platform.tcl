# technology, cells and macros of the kit, one corner per session

set platform $::env(PLATFORM_DIR)
if {![info exists corner]} {
  set corner SS
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}

foreach flavor $vt_flavors {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_2*.lib*] {
      read_liberty $lib
    }
  }
}

# a view named with CORNER is read at the session's corner, others at every corner
foreach lib $macro_libs {
  read_liberty [string map [list CORNER $corner] $lib]
}
