# Layout picture of a placed DEF

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
    read_lef $lef
}
foreach lef {fakeregfile_128x64 fakeram7_256x32 fakeram_256x128} {
    read_lef $platform/lef/$lef.lef
}
read_def $::env(PICTURE_DEF)

save_image -resolution 0.05 $::env(PICTURE_FILE)
