# make settings of the derivative partition
# spare clusters: 2% of the placed logic cells (17,786) in clusters of 11
FIELD_SPARE_CLUSTERS := 32
