# every buffer of setup repair renamed as if the port hold repair had inserted it
/^COMPONENTS /,/^END COMPONENTS/ s/^    - rebuffer\([0-9]*\) /    - hold_port_9\1 /
