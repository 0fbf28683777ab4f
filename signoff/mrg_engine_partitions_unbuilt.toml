[[macro]]
name = "mrg_lane"

[[macro]]
name = "mrg_split"
