# make settings of the derivative top
# spare clusters: about 2% of the placed logic cells (some 35,000 expected) in clusters of 11
TOP_SPARE_CLUSTERS := 64
