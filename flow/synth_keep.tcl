# Keep every pad cell, the scan pads too, whose core side is unread until the chains are stitched
setattr -set keep 1 t:sg13g2_IOPad*

# Lanes and interpolator stay modules through synthesis
setattr -mod -set keep_hierarchy 1 {asrc_lane$*} {asrc_coef$*}
