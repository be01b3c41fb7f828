// ============================================================================
// depth_limits.vh
// Depth limit wires added to the reference copy
// ============================================================================

    // They drive nothing and carry the names of the candidate's registers,
    // so that the induction can match those registers to the depths.
    (* keep *) wire [3:1] depth_is_max = {depth_3 == 6'd63, depth_2 == 6'd63, depth_1 == 6'd63};
    (* keep *) wire [3:2] depth_is_min = {depth_3 == 6'd1, depth_2 == 6'd1};
