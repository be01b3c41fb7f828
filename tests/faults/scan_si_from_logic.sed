# ==============================================================================
# scan_si_from_logic.sed
# Deliberate test bug: D and SI swapped on one flop
# ==============================================================================

# The flop then shifts in its functional input, which cuts its chain.
/^ *SDFHx[0-9]*_ASAP7_75t_[A-Z]* \\accumulator\/tap\[0\]\.coefficient\[3\]\$_SDFF_PP0_ /,/;/{
    s/\.D(/.SCAN_SWAP(/
    s/\.SI(/.D(/
    s/\.SCAN_SWAP(/.SI(/
}
