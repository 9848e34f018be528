# counts and area of a flat cell report, with and without buffers
$3 == "cells" && !total { cells = $1; area = $2; total = 1; next }
total && NF == 3 && $3 ~ /^sg13g2_buf_/ { buffers += $1; buffer_area += $2 }
total && NF == 3 && $3 ~ /^RM_IHPSG13_/ { macros += $1; macro_area += $2 }
END {
  printf "cells %d\nbuffers %d\ncells without buffers %d\nmacros %d\n", cells, buffers, cells - buffers, macros
  printf "area um2 %.1f\narea without buffers um2 %.1f\nmacro area um2 %.1f\n", area, area - buffer_area, macro_area
}
