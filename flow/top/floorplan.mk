# Lanes are 10 um apart, the spine between the rows is 70 um high, and 5 um of
# margin keeps the lanes off the die edge. The core is inset by four rows.
export TOP_LANE_CHANNEL_UM = 10
export TOP_SPINE_HEIGHT_UM = 70
export TOP_EDGE_MARGIN_UM = 5
export TOP_CORE_INSET_UM = 1.08
export TOP_ROW_MIN_WIDTH_UM = 14
