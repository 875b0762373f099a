# The partition's list loses the qualifier run, as when a new run reaches only the top's list
/"+test=qualifier",/d
