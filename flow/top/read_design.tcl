set platform $::env(PLATFORM_DIR)

# TECHNOLOGY AND CELLS
if {[info exists stage_db]} {
  read_db $stage_db
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $::env(SLICE_LEF)
}

# SLOW CORNER VIEWS
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set view [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    read_liberty [lindex [lsort $view] 0]
  }
}
if {[info exists ::env(SLICE_LIB)] && [file exists $::env(SLICE_LIB)]} {
  read_liberty $::env(SLICE_LIB)
} else {
  puts "NOTE: no slice timing view, paths through the slices are untimed"
}

if {[info exists stage_db] && [info exists ::env(TOP_SDC)] && [file exists $::env(TOP_SDC)]} {
  read_sdc $::env(TOP_SDC)
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
