# The router's repairs also buffer nets against crosstalk, which no limit of
# this block asks for and which crowded a large block until it overflowed.
# The setting is kept in the database for every later stage.
set_signoff_parts -noise_cures 0
