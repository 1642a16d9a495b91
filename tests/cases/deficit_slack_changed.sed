# Keep only the tenths of every violated slack, so that a path's parts no longer add up to it
s/^\( *\)-\([0-9.]*\)\(  *slack (VIOLATED)\)/\1-\2X\3/
s/^\( *\)-\([0-9]*\)\.\([0-9]\)X/\1-0.\3/
