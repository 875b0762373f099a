# every buffer of setup repair renamed as if hold repair had inserted it
/^COMPONENTS /,/^END COMPONENTS/ s/^    - rebuffer\([0-9]*\) /    - hold9\1 /
