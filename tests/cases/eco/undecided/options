--solver false
