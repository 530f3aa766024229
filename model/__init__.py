# Reference model of Oropesa-TMU
