dont_touch place140 net140
