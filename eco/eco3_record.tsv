# run	release 2.2	release 2.3
+test=windowlanes	fail	pass
+test=windowlegal	pass	pass
+test=armmismatch	fail	pass
+test=bridgepassed	fail	pass
+test=bridgecycle	fail	pass
+test=bridgelate	pass	pass
