set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# LEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $::env(MACRO_MASTERS) {
  read_lef $platform/lef/$macro.lef
}

# LIBERTY, SLOW CORNER
# The kit's tie cells carry timing groups on output pins, which STA reports once per library.
suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach macro $::env(MACRO_MASTERS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
