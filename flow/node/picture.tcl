# Small picture of the placed node, from a DEF without its power grid

foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF)
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(IMAGE)
