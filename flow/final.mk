# final views
# Metal density fill belongs to the chip, which fills around the block as a whole.
export USE_FILL = 0
