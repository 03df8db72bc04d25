# Layout picture for the records: openroad -gui -exit with ODB and PNG set
read_db $::env(ODB)
save_image -resolution 0.08 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M5 false} -display_option {Layers/M6 false} \
  -display_option {Layers/M7 false} -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  $::env(PNG)
