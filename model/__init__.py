# Obstacle extractor reference model
