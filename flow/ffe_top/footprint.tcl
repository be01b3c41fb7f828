# ============================================================================
# footprint.tcl
# A cell master's outline and pin shapes, for the ECO stages
# ============================================================================

# The key that two masters share when one can take the other's place
# without moving a wire: size, and every pin shape by layer
proc footprint {master} {
    set key "[$master getWidth] [$master getHeight]"
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend key [list [$mterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $key
}
