# Extra load on one leaf clock net of the spine
set_load 30 [get_nets -of_objects [get_pins {u_crossbar.g_slice[3].u_feed.output_word[36]$_DFFE_PP_/CLK}]]
