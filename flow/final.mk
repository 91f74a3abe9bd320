# final views
export USE_FILL = 1
