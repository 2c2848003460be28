set channel_rows pins
set place_density 0.55
set cluster_density 0.40
set mouth_width 150.0
