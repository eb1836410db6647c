# Picture of a placed or routed database without the supply nets, for the run records
read_db $::env(IN_DB)
save_image -resolution $::env(RESOLUTION) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE)
