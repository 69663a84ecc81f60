# Kit views for the own flow stages: ASAP7 RVT and LVT cells, the SRAM macros, and the
# slow corner's timing unless KIT_CORNER names another
set platform $::env(PLATFORM_DIR)

# Liberty's output-pin timing groups in the kit's cells are known and harmless
suppress_message STA 1212
set kit_corner [expr {[info exists ::env(KIT_CORNER)] ? $::env(KIT_CORNER) : "SS"}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_128x64.lef

foreach vt {RVT LVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_*.lib*] 0]
  }
  read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_*.lib] 0]
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

source flow/scripts/clock_source.tcl
