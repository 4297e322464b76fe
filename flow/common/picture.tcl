# drawn by openroad from the DEF, with only the named layers shown and the
# supply nets drawn or hidden

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set options {}
if {$::env(PICTURE_SUPPLIES) eq "hidden"} {
  lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getName] ni $::env(PICTURE_LAYERS)} {
    lappend options -display_option [list Layers/[$layer getName] false]
  }
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
