# routed layout without timing, CHECK_DEF=final.def

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_64x64 fakeram7_128x64 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

proc area_of {master} {
  expr {[$master getWidth] * [$master getHeight] / $::units / $::units}
}

proc is_fill {master} {
  regexp {^(FILLER|DECAP)} [$master getName]
}
