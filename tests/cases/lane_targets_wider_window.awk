# ------------------------------------------------------------------
# lane_targets_wider_window.awk
# Widens the window of a lane report copy by 1.5 ps
# ------------------------------------------------------------------
/^latest late arrival / { sub(/[-0-9.]+ ps/, sprintf("%.1f ps", $4 + 1.5)) }
/^window  /             { sub(/[-0-9.]+ ps/, sprintf("%.1f ps", $2 + 1.5)) }
{ print }
