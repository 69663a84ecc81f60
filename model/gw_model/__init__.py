"""Reference model of the Grasswren-SW switching core."""
