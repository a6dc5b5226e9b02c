# The detailed router's own check on a box of a database (attempt seven)
# DB, BOX (x1 y1 x2 y2 in dbu), OUT (the marker report)
read_db $::env(DB)
drt::check_drc -output_file $::env(OUT) -box $::env(BOX)
