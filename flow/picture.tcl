# Layout picture
read_db $::env(PICTURE_ODB)
write_def $::env(RUN)/picture.def
