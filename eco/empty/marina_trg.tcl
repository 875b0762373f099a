# No change: the stage must give back the base layout
