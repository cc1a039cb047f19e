c61db388d422c2ed96d78a5fdafd2adfa47a66fb  final.odb
fcb396eae049eb359092b2cb1fd5621afdc82465  final.def
