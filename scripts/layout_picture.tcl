# Layout picture of a DEF, for the README and the run records

foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Nets are left out, so the floorplan, the macros and the cells show
save_image -resolution $::env(PICTURE_RESOLUTION) -display_option {{Nets/*} false} $::env(PICTURE_PNG)
