# crossings of the small lane: none
