# the kit has no tap cells; rows narrower than 14 um, as between the soft-bit srams, get no supply strap and are dropped
cut_rows -row_min_width 14
