# ==========================================================================
# tracks.tcl : routing tracks on the cell pin grid
# ==========================================================================

# Metal1 to Metal5 take the cells' own pitches (0.48 in x, 0.42 in y). The
# platform's pitches miss the cell pins and slow the router.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0
