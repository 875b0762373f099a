# one signal net given a met3 wire across u_group0, at y 300 um
/^NETS /,/^END NETS/ {
  /+ USE SIGNAL ;$/ {
    s/+ USE SIGNAL ;$/+ USE SIGNAL + ROUTED met3 ( 200000 300000 ) ( 600000 300000 ) ;/
    :rest
    n
    b rest
  }
}
