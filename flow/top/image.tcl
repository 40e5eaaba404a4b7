# ============================================================================
# image.tcl
# Picture of the placed top
# ============================================================================

read_db $::env(LEVEL_DIR)/4_place.odb

# Supply straps and physical cells would hide the placement.
save_image -resolution 0.15 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/Welltap false} \
    -display_option {Instances/Physical/Endcap false} \
    $::env(LEVEL_DIR)/top_place_full.png
