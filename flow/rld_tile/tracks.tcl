# routing tracks on the cells' own grid
# The platform's tracks miss the site grid, which slows the router, so every layer takes the
# 0.48 um site pitch across and 0.42 um (a ninth of a row) along.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
