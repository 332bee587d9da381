read_db $::env(IMAGE_DB)

# Supply straps hide the cells, so the picture leaves them out.
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
