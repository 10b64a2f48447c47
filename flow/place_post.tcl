# ----------------------------------------------------------------
# place_post.tcl  Supply connections of the cells that placement added
# ----------------------------------------------------------------

global_connect
