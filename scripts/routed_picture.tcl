# Routed layout picture of a DEF: PICTURE_LEFS, PICTURE_DEF, PICTURE_RESOLUTION, PICTURE_PNG

foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Fill cells and the supply grid are left out, so the signal and clock wires show
save_image -resolution $::env(PICTURE_RESOLUTION) \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    $::env(PICTURE_PNG)
