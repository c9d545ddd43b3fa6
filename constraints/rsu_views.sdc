# timing views are written without driving cells, whose delay would enter every arc of the view
set timing_views 1
source constraints/rsu.sdc
